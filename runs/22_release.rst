=============================================================================
Run 22: release 1.4's second release run, failed on the name of a port buffer
=============================================================================

1 Verdicts
==========

``make signoff SIGNOFF_FLAGS=--record`` was started at 19:39 from a clean
checkout of commit 47d037f beside the locked limits, with an empty build
folder behind a new link, at the default of four layout threads. It built the
partition and the base top, applied ECO 1's patch, resynthesized the patched
top, ran the ECO stage on the base top's routed database, and ran the sign-off
command on the three configurations one after the other: ``ptw_slice``,
``cranefly_ptw`` (release 1.4's base top, the ECO's start) and
``cranefly_ptw_eco1`` (the ECO top, which release 1.4 would hand off). The own
checks that read no top's sign-off run ran beside the two tops' sign-off runs,
and the rest and the run's records after them.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cranefly_ptw (not signed off): 26 passed; failed: power, ir, parasitics; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL cranefly_ptw_eco1 (not signed off): 27 passed; failed: power, ir, parasitics; not applicable: antenna, rebuilt, faults, record

The partition passes. Both tops fail the parasitics, power and ir checks and
pass every other check, the ECO top's frozen check among them, so release 1.4
is not made by this run and release 1.3 stays the released design. With
``--record`` the run wrote its figures into its own checkout's
``runs/signoff.csv``; the committed file keeps run 19's figures.

The partition's sign-off ended at 19:46 and the two tops were built by 19:51.
The base top's sign-off took 120 minutes, to 21:51, and the ECO top's 130, to
00:01; the own checks that read no top's sign-off run ran beside them from
19:51 to 20:41. The own checks that follow the tops' runs ran from 00:01 to
00:08, and the run's records after them from 00:08 to 00:24. The whole run
took 285 minutes, and make ended with its error on the verdicts.

A first start at 19:19, from commit 16ca8d7, was stopped by hand after 18
minutes. Its partition had passed sign-off (28 passed) and its top had been
built with the port buffer of run 21's fix, but two bad inputs of the own
checks, those of the workload power map and the drop map, had failed in the
early group: both read the ECO top's sign-off run, which did not exist yet
(``sed: can't read build/signoff/cranefly_ptw_eco1/ir/VDD.voltage.csv``).
Commit 47d037f moved the two to the group that follows the tops' runs, and the
run was started again on an empty build folder. Nothing else changed between
the two commits.

2 The failed items and their fix
================================

The top's finish stage gave the figures of run 21's trial, and the base top's
failed items read as follows (``build/signoff/cranefly_ptw/report.json``; the
ECO top's are the same).

.. code-block:: text

   finish: 1 input ports drive logic unbuffered; port buffer cell
          BUFx2_ASAP7_75t_R (425 ports)
   finish: req2_data[40] buffered in front of _64533_/B
   finish: 1 port buffers added, 2 nets to route
   finish: 0 routing violations after the port buffers

   parasitics: FAIL, 3281 s
     fail SS: 2 of 63913 loaded nets have no or partial parasitics (unrouted or
          open?): req2_data[40], req2_data_40__port_buffered20097
     fail TT: 2 of 63913 loaded nets have no or partial parasitics (unrouted or
          open?): req2_data[40], req2_data_40__port_buffered20097
     fail FF: 2 of 63913 loaded nets have no or partial parasitics (unrouted or
          open?): req2_data[40], req2_data_40__port_buffered20097
   power: ERROR, 3750 s
     error run: the parasitics do not fit the layout (instance
          req2_data\[40\]_port_buffer20876:A not found); see
          /var/cache/cranefly/rel15build/signoff/cranefly_ptw/power/power.log
   ir: ERROR, 3750 s
     error run: the parasitics do not fit the layout (instance
          req2_data\[40\]_port_buffer20876:A not found); see
          /var/cache/cranefly/rel15build/signoff/cranefly_ptw/power/power.log

The buffer that the finish stage put in front of the XOR gate ``_64533_`` took
its name from the port: ``req2_data[40]_port_buffer20876``. The DEF holds the
name unescaped, and the extraction writes it escaped into the SPEF
(``req2_data\[40\]_port_buffer20876``), so the timer that reads the two finds
neither the instance's pins nor the net (10 warnings STA-1648 and STA-1650 in
``power/power.log``). The parasitics check then finds req2_data[40] and the
buffer's output net without parasitics at every corner, and the power and ir
checks refuse the parasitics. The layout tool made the new net's name plain by
itself (``req2_data_40__port_buffered20097``), but not the instance's. Run
21's trial of the repair ran only the electrical, slack and frozen checks,
which do not judge the extraction, so the miss first showed in this run.

From commit b60c6be the finish stage makes every character of the port's name
other than a letter, digit or underscore an underscore, in the buffer's name
and in the net's. On a copy of this run's build (build folder ``trial22``,
four threads), the finish stage was run again with the fix and the ECO and
both GDS were built from it: the base top's final DEF equals this run's but
for the buffer's name (``req2_data_40__port_buffer20876``), the partition's
DEF is the same file, and the ECO stage gave this run's figures. The sign-off
command's checks run on that copy with ``--only``, at the lowest priority for
the system's memory killer and beside this run's ECO top, gave the results of
the following table. The base top's run was stopped in its routing check,
which this run passed on the same wires, to free memory for the ECO top's run.
The slacks are the sessions' worst figures (``timing/func/SS`` and ``FF``,
``sta.tsv``).

=================  ==============================================  ====================
Configuration      Checks run with --only                          Setup and hold slack
=================  ==============================================  ====================
cranefly_ptw       lvs PASS, power PASS, electrical PASS,          +46.2 ps, +11.3 ps
                   parasitics PASS, slack PASS, ir PASS; routing
                   stopped unjudged
cranefly_ptw_eco1  frozen PASS, power PASS, electrical PASS,       +48.0 ps, +11.3 ps
                   parasitics PASS, slack PASS, ir PASS
=================  ==============================================  ====================

The names fix the extraction: the parasitics, power and ir checks pass on the
base top. With the port's two nets extracted, the worst setup path,
req2_data[40] to gen_req_port[2].u_req_port.arrive_q[2], reads +46.2 ps at the
slow corner, 8.9 ps less than the +55.1 ps that this run's sign-off and run
21's trial gave while those nets had no parasitics, and 11.8 ps less than run
21's base top without the buffer (+58.0 ps). Hold is unchanged. These are
``--only`` runs, which are no sign-off: the release run of commit b60c6be or
later must give the verdicts. On the ECO top the same checks and the frozen
check pass, at +48.0 ps setup and +11.3 ps hold, 8.9 ps less than its
sign-off's +56.9 ps.

3 The ECO stage
===============

The stage ran on the base top's ``6_final.odb`` as built in this run, with its
one port buffer, and gave run 21's figures. The frozen check passes. The
following table gives the sign-off command's frozen figures against the plan
of the Cranefly-PTW Flow Library, Section 4.2, and run 19.

=======================  ==============  ==========  ==========
Figure                   Plan            Run 19      Run 22
=======================  ==============  ==========  ==========
Cells added              at most 640     614         586
Cells removed            209             209         203
Cells resized and moved  0               0 and 0     0 and 0
Nets rerouted            at most 2,000   1,789       1,525
=======================  ==============  ==========  ==========

The stage's log and the frozen check's report read as follows.

.. code-block:: text

   eco: 576 cells added, 203 cells removed, 203 nets removed
   eco: 7 new inverters take the x4 drive
   eco: 10 buffers in front of new loads
   eco: 586 cells after repair
   eco: 1951 filler cells removed
   eco: largest move from a starting point 9.6 um
   eco: 1160 nets to route
   eco: 0 gcell edges over the reserve
   eco: 0 routing violations

   frozen: PASS, 518 s
     PASS ports: 0 changes
     PASS pins: 0 changes
     PASS pin_order: 0 changes
     PASS outline: 0 changes
     PASS placement: 0 changes
     PASS clock_tree: 0 changes
     PASS listed: 0 frozen.except names that match no change
     note: placement: frozen.except allows 203 changes

The sign-off command's equivalence checks of the ECO netlist read as follows,
against the resynthesized netlist (equiv) and against the patched RTL (rtl),
and the equivalence tool proved the ECO's final netlist equal to the patched
RTL in this run's own check ``make equiv-eco1`` (R19-1).

.. code-block:: text

   equiv: PASS, 254 s
     pass ports: the same port bits as the synthesised netlist
     pass outputs: 561 of 561 outputs proved equal to the synthesised netlist
     pass registers: 20518 of 20518 registers' next states proved equal to the
          synthesised netlist
     pass clocks: 20518 of 20518 registers' clocks and edges proved equal to
          the synthesised netlist
     pass resets: 20518 of 20518 registers' resets and sets proved equal to the
          synthesised netlist
     pass macros: 986 of 986 macro inputs proved equal to the synthesised
          netlist
     note: compared only with scan_en = 0, scan_mode = 0
     note: outputs not compared: scan_out[0], scan_out[1], scan_out[2],
          scan_out[3], scan_out[4] and 19 more
   rtl: PASS, 307 s
     pass ports: the same port bits as the RTL
     pass outputs: 561 of 561 outputs proved equal to the RTL
     pass registers: 20518 of 20518 registers' next states proved equal to the
          RTL
     pass clocks: 20518 of 20518 registers' clocks and edges proved equal to
          the RTL
     pass resets: 20518 of 20518 registers' resets and sets proved equal to the
          RTL
     pass macros: 986 of 986 macro inputs proved equal to the RTL
     note: compared only with scan_en = 0, scan_mode = 0
     note: outputs not compared: scan_out[0], scan_out[1], scan_out[2],
          scan_out[3], scan_out[4] and 19 more

   cranefly_ptw: EQUIVALENT (exit 0) after 28 s

4 Own checks and records
========================

The own checks gave these lines, the early group's first, and the records
these.

.. code-block:: text

   pass scan-shift
   pass reset-x
   pass measure-level-slice
   pass measure-level-top
   FAIL measure-wire-rc (build/signoff/measure-wire-rc.log)
   pass scan-shift-eco1
   pass reset-x-eco1
   pass measure-level-eco1
   pass equiv-eco1
   pass check-floorplan-bad
   pass gate-bad
   pass reset-x-bad
   pass scan-shift-bad
   pass measure-bad
   pass eco1-cone-bad
   FAIL equiv-eco1-bad (build/signoff/equiv-eco1-bad.log)
   pass eco1-bench-bad
   pass measure-flat-timing
   pass measure-stages
   pass measure-flat-timing-eco1
   FAIL power-map-workload-bad (build/signoff/power-map-workload-bad.log)
   FAIL drop-map-bad (build/signoff/drop-map-bad.log)

   FAIL measure-paths (build/signoff/measure-paths.log)
   FAIL power-map-workload (build/signoff/power-map-workload.log)
   FAIL drop-map (build/signoff/drop-map.log)
   FAIL measure-clocks (build/signoff/measure-clocks.log)
   written measure-clock-wire
   written measure-read-path
   written measure-hold-buffers

Two own checks fail as ``signoff/pending`` lists them, and the two bad inputs
that read the ECO top's sign-off run fail with it: the run left no instance
power table and no ir folder, since its power and ir checks ended in errors,
and both checks stop on the missing file (``power-map-workload-bad`` and
``drop-map-bad``; for the second, ``sed: can't read
build/signoff/cranefly_ptw_eco1/ir/VDD.voltage.csv``). They passed in run 21,
whose sign-off wrote both. ``measure-wire-rc`` reads 21.5%, as in every
release run since release 1.0, on the same partition layout. ``equiv-eco1``
proved the ECO top EQUIVALENT in 28 s. ``equiv-eco1-bad`` judged all four
wrong ECO netlists, since each own check is made with -k: the two outside the
ECO's cone are refuted, and the two inside it get no answer within 900 s and
fail (``equiv_eco1_bad``). ``eco1-bench-bad`` passes: both of the ECO's
strengthened checks fail on both mutants (R19-3).

The flat timing of the ECO top, with the partitions' netlists and parasitics
in place and its own extraction, which reads the port's nets, gave +51.0 ps
setup at the slow corner and +11.6 ps hold at the fast corner in mode func,
with no negative slack in either mode. The stage margins are +8.5 ps in the
partition and -0.4 ps at the top (clock-tree stage with its written margin of
+25 ps against sign-off's slack, whose +55.1 ps at the base top lacks the
port's parasitics).

The worst-path record (``measure-paths``) times the worst path of each mode
and corner again from the sign-off run, with its own reading of the
parasitics, and stopped on its consistency check at the base top:
``worst_paths: FAIL func SS setup path req2_data[40] to
gen_req_port[2].u_req_port.arrive_q[2]$_SDFF_PP0_: timed again at 46.2 ps
against sign-off's 55.1 ps``, the figure of the trial in Section 2. The
records ``power-map-workload``, ``drop-map`` and ``measure-clocks`` need the
power figures that the failed checks did not write (Section 6).
``measure-read-path`` timed the register read on the ECO top at +206.2 ps
setup at SS over all its paths (+293.4 ps from the counters, enables and
tracker) and +28.9 ps hold at FF (+46.1 ps), as in run 21, and
``measure-hold-buffers`` counted 1,355 hold buffers in the base top and 356 in
the partition.

On a copy of the NAND case's job in which the tool counts the two clocks'
ticks from one reset cycle, a setting that the tool's message after 896 s
pointed to, the equivalence tool also got no answer
within 900 s; the committed job is unchanged.

The four wrong netlists gave these results: the complemented driver of
cfg_out_valid NOT-EQUIVALENT after 149 s, with the difference at cfg_out_valid
in frame 9; the swapped R ready and AR valid inputs NOT-EQUIVALENT after 128
s, with the difference at axi_arvalid in frame 31; the complemented gate into
reply result bit 16 INCONCLUSIVE after 821 s; and the ECO NAND made an AND
INCONCLUSIVE after 896 s, both for want of an answer within the budget.

5 Hand-off
==========

``make handoff`` wrote the top's views from the ECO's database of this run,
one corner a session, and copied the partition's, in 84 s. Three of the four
hand-off checks ran beside the base top's sign-off, at the lowest priority for
the system's memory killer. They gave these results. ``handoff-netlist``,
which reads the ECO top's sign-off run, ran after it and passed at both
levels: 26,971 statements in the partition and 126,105 at the ECO top equal
the runs' export, and every file's SHA-256 matches.

.. code-block:: text

   handoff_pins ptw_slice: PASS, 355 pins of 355 ports
   handoff_pins cranefly_ptw: PASS, 1377 pins of 1377 ports
   handoff_model ptw_slice: PASS (slow typical fast)
   handoff_model cranefly_ptw: PASS (slow typical fast)
   handoff_sdc ptw_slice: PASS (func shift)
   handoff_sdc cranefly_ptw: PASS (func shift)
   handoff_netlist ptw_slice: PASS
   handoff_netlist cranefly_ptw_eco1: PASS

The views' port slack lies within the band at every group and corner: the
widest differences of the view from the routed block are +4.3 ps (sweep_done,
output hold, slow) and -2.2 ps (fetch_credit, input hold, slow) in the
partition, and +1.9 ps (cfg_out_last, output hold, slow) and -9.9 ps
(req*_data, input setup, slow) at the ECO top, against +1.9 and -7.7 ps in run
21: the pessimistic end moved to the request data inputs, among which this
run's port buffer stands. handoff-model took 1,491 s, and handoff-sdc compared
2,763 figures a mode at the top and 719 in the partition, none different. The
views' insertion, for a rising clock at zero slew, is given in the following
table in ps.

============  ==========  ==============  ==============  ==============
View          Clock       Slow            Typical         Fast
============  ==========  ==============  ==============  ==============
cranefly_ptw  core_clk    324.9 to 390.9  246.8 to 290.6  200.2 to 233.3
cranefly_ptw  fabric_clk  359.6 to 386.4  264.0 to 283.9  207.8 to 224.2
ptw_slice     core_clk    145.9 to 175.4  107.4 to 127.7  85.4 to 100.8
============  ==========  ==============  ==============  ==============

6 Clock figures
===============

``make measure-clocks`` read the three sign-off runs and then stopped on its
own check, since the base top's report gives no power figure
(``clock_figures: FAIL build/signoff/cranefly_ptw/report.json gives no
power_mw or clock_power_mw``), so this run has no clock figure report. The
sign-off command's own clock figures of the ECO top equal run 21's to the
0.1 ps: mean core_clk arrival 360.1, 271.1 and 219.7 ps and fabric_clk
arrival 376.5, 277.1 and 218.8 ps at SS, TT and FF, clock skew 45.5 ps and
port skew 28.5 ps. The port buffer repair touches no clock net, so the
clock figures against the plan and the targets are those of run 21's
record, Section 3: the arrival at the port registers (360.8 ps against at
most 343.8 ps) and the skew (45.5 ps against 30 ps) miss their targets, as
``signoff/pending`` lists them (``clock_targets``).

7 Not run or not checked
========================

- A whole sign-off of the renamed tops. The fix of Section 2 was judged by
  ``--only`` runs on a copy of this run's build: the base top's routing
  check was stopped unjudged, and the ECO top's run named the checks of its
  table. The release run of commit b60c6be or later must give the verdicts.
- The before-and-after table against run 19, the release's documents (the
  README's targets, the Integration Notes, Section 5, and the views, the
  Flow Library's release-run figures) and ``runs/signoff.csv`` wait for a
  release run that passes; the committed documents keep release 1.3's
  figures where they give the released design.
- The records ``power-map-workload`` and ``drop-map`` read the ECO top's
  power table and ir folder, which this run's sign-off did not write, so
  they could not run (Section 4).
- The worst-path tables (``make measure-paths``) are in the run's record
  folder only (``build/measure/worst_paths``), since the worst setup path
  of both tops was timed without the port's parasitics.
- ``handoff``, ``handoff-pins``, ``handoff-model`` and ``handoff-sdc`` ran
  beside the base top's sign-off, and ``handoff-netlist`` after the ECO
  top's, in this run's checkout; they are not part of ``make signoff``.
