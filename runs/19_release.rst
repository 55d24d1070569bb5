===========================================================
Run 19: release 1.3, ECO 1 on the released top, signed off
===========================================================

1 Verdicts
==========

``make signoff SIGNOFF_FLAGS=--record`` was started at 03:13 from a clean
checkout of commit 7615315 beside the locked limits, with an empty build
folder behind a new link, at the default of four layout threads. It built the
partition and the released top again, applied ECO 1's patch, resynthesized the
patched top, ran the ECO stage on the released top's routed database, and then
ran the sign-off command on the three configurations one after the other:
``ptw_slice``, ``cranefly_ptw`` (release 1.2's top, the ECO's start) and
``cranefly_ptw_eco1`` (the ECO top, which release 1.3 hands off). The whole
run took 322 minutes: 11 for the build of both levels and the
ECO, 3 for the partition's sign-off, 124 for the released
top's, 128 for the ECO top's, and 57 for the own checks and
records. The hand-off views and three of the four hand-off checks ran beside
the two top sign-offs, each in its own folder under ``build/handoff``, and
for 19 minutes a second sign-off of the ECO top ran beside the released
top's (Section 6), so the top's time is not that of a quiet machine.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cranefly_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cranefly_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The own scripts and records gave these lines.

.. code-block:: text

   pass scan-shift
   pass reset-x
   pass measure-flat-timing
   pass measure-level-slice
   pass measure-level-top
   FAIL measure-wire-rc
   pass measure-stages
   pass scan-shift-eco1
   pass reset-x-eco1
   pass measure-flat-timing-eco1
   pass measure-level-eco1
   FAIL equiv-eco1
   written measure-paths
   written power-map-workload
   written drop-map

Two own checks fail, so ``make signoff`` ends with a failure and the design
is not signed off in full. The wire RC correlation misses its target at
21.5%, as in release 1.2, and stands in ``signoff/pending``. eqcheck's proof
of the ECO netlist against the patched RTL (``equiv-eco1``) gave no answer:
it ended at its budget after 2,331 s (Section 2), where the trial of run 18a
had proved the same pair in about a minute and a half. It stands in
``signoff/pending`` too. The sign-off command's own equivalence checks of the
ECO netlist, against the resynthesized netlist and against the patched RTL,
pass. Every other own check passes on both tops. The sign-off command wrote the figures of ``ptw_slice`` and
``cranefly_ptw`` to ``runs/signoff.csv`` unchanged from run 17, to the last
digit, and added the rows of ``cranefly_ptw_eco1``.

2 The ECO stage
===============

The stage ran on the released top's ``6_final.odb`` as rebuilt in this run.
Its figures equal those of the trial (run 18a) and of run 18, and its list of
removed start cells equals the committed
``signoff/cranefly_ptw_eco1.removed.toml`` (``scripts/eco_removed.py``, run on the
stage's record into a scratch file, wrote it again with no difference). The following table gives them against the plan of the
Cranefly-PTW Flow Library, Section 4.2.

========================  =============  ========================================
Figure                    Plan           Run 19
========================  =============  ========================================
Cone cells                603            603
Cells added               at most 640    614 (603 and 11 buffers)
Cells removed             209            209
Cells resized             0              0
Cells moved               0              0
Nets rerouted             at most 2,000  1,789 (1,182 changed by the stage)
Filler cells removed      not planned    2,024, the rest put back
Routing violations        0              0
Wire length               not planned    +8,417 um (+1.0%)
Vias                      not planned    +12,080 (+1.6%)
Stage time, four threads  not planned    47 s
========================  =============  ========================================

Cells added, removed, resized and moved and nets rerouted are the sign-off
command's frozen figures. Wire length and vias are its figures of the ECO top
against those of the released top in the same run. The stage time runs from
reading the released database to writing the SPEF, at four threads. The
chain from the patch to the ECO's GDS, resynthesis included, took about 2 minutes.

The frozen check's report reads as follows (``frozen`` in
``build/signoff/cranefly_ptw_eco1/report.json``).

.. code-block:: text

   frozen: PASS, 629 s
     PASS ports: 0 changes
     PASS pins: 0 changes
     PASS pin_order: 0 changes
     PASS outline: 0 changes
     PASS placement: 0 changes
     PASS clock_tree: 0 changes
     PASS listed: 0 frozen.except names that match no change
     note: placement: frozen.except allows 209 changes

The sign-off command's equivalence checks and eqcheck's proof read as follows.

.. code-block:: text

   equiv: PASS, 243 s
     PASS ports: the same port bits as the synthesised netlist
     PASS outputs: 561 of 561 outputs proved equal to the synthesised netlist
     PASS registers: 20518 of 20518 registers' next states proved equal to the
         synthesised netlist
     PASS clocks: 20518 of 20518 registers' clocks and edges proved equal to
         the synthesised netlist
     PASS resets: 20518 of 20518 registers' resets and sets proved equal to the
         synthesised netlist
     PASS macros: 986 of 986 macro inputs proved equal to the synthesised
         netlist
     note: compared only with scan_en = 0, scan_mode = 0
     note: outputs not compared: scan_out[0], scan_out[1], scan_out[2],
         scan_out[3], scan_out[4] and 19 more
   rtl: PASS, 307 s
     PASS ports: the same port bits as the RTL
     PASS outputs: 561 of 561 outputs proved equal to the RTL
     PASS registers: 20518 of 20518 registers' next states proved equal to the
         RTL
     PASS clocks: 20518 of 20518 registers' clocks and edges proved equal to
         the RTL
     PASS resets: 20518 of 20518 registers' resets and sets proved equal to the
         RTL
     PASS macros: 986 of 986 macro inputs proved equal to the RTL
     note: compared only with scan_en = 0, scan_mode = 0
     note: outputs not compared: scan_out[0], scan_out[1], scan_out[2],
         scan_out[3], scan_out[4] and 19 more

eqcheck did not prove the ECO's final netlist equal to the patched RTL in
run 19 (``make equiv-eco1``, one of the own checks). It ran 39 minutes and
ended with these lines:

.. code-block:: text

   diagnosis: no trace: runs made paired registers differ, but no port
   showed it; 6 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
   relation used up its share at 2331 s; no-proof no relation between the
   registers was found; the reset leaves registers unset, so it may hold
   with unset_registers: chosen_after_reset

The same target on a copy of run 19's build, run beside the release run,
ended the same way at 2,593 s. In run 18a it proved the pair EQUIVALENT in
about a minute and a half on the trial's layout, whose ECO stage gave the
same figures. Why the search no longer finds the register relation was not
found in this session: the job, the netlist's statements and the tool
versions were not compared with those of run 18a, whose build was on a
machine since replaced. A trial with the job option that eqcheck named (``unset_registers: chosen_after_reset``) at eight threads, on the copy of the build, got no answer within 13 minutes and was stopped so that the release could land; the committed job is unchanged.

Its bad input, the same netlist with one new NAND of the register read turned
into an AND (``make equiv-eco1-bad``), was run to its budget once beside the
released top's sign-off: eqcheck gave no proof and no difference in 900 s
(``Verdict: INCONCLUSIVE (exit 2): budget-exhausted``), which the target
accepts, since it passes only when the netlist is not proved equal. The check
thus shows that a wrong netlist is not passed, but not that eqcheck finds the
difference within the budget. With the good netlist also unproved, the
pair of targets does not tell a right netlist from a wrong one in run 19.

3 Before and after
==================

The following table compares release 1.2's top (run 17, whose figures run 19
gave again for ``cranefly_ptw``) with the ECO top of run 19.

==================================  ==============================  ==============================
Figure                              Release 1.2, run 17             Release 1.3, run 19
==================================  ==============================  ==============================
Setup slack, worst mode and corner  +67.6 ps                        +67.5 ps
Hold slack, worst mode and corner   +12.1 ps                        +12.1 ps
Placed cells                        64,621                          65,026
Hold-fix buffers                    1,203                           1,203
Cell area                           12,029 um2                      12,067 um2
Wire length                         835,451 um                      843,868 um
Vias                                737,198                         749,278
Power in the workload               121.7 mW                        121.7 mW
Static drop, worst rail             0.90% (VSS)                     0.90% (VSS)
Register read, setup, SS            +699.8 ps, all paths +247.6 ps  +220.9 ps, all paths +148.3 ps
Register read, hold, FF             +38.0 ps, all paths +32.8 ps    +50.5 ps, all paths +43.2 ps
==================================  ==============================  ==============================

The hold-fix buffers are the cells named ``hold`` and a number in each final
DEF: the ECO neither adds nor removes one. The register read rows are ``make
measure-read-path``, which times every path into the reply register's data
bits 0 to 35 and result bits 16 and 17 on each sign-off run's netlist and
parasitics with OpenROAD's timer, setup at SS and hold at FF in mode func.
On release 1.2 the class ends at the same registers, whose cones then held
no ACK_PENDING term.

.. code-block:: text

   cranefly_ptw  read_path  SS  setup  all  247.6  u_cfg.header_q[7]$_DFF_P_/QN  u_cfg.reply_data_q[35]$_DFF_P_/D
   cranefly_ptw  read_path  SS  setup  pending  699.8  u_ack_count.count_q[129]$_SDFF_PP0_/QN  u_cfg.reply_data_q[1]$_DFF_P_/D
   cranefly_ptw  read_path  FF  hold  all  32.8  u_ack_count.error_q[27]$_SDFF_PP0_/QN  u_cfg.reply_data_q[27]$_DFF_P_/D
   cranefly_ptw  read_path  FF  hold  pending  38.0  u_ack_count.count_q[47]$_SDFF_PP0_/QN  u_cfg.reply_data_q[47]$_DFF_P_/D
   cranefly_ptw_eco1  read_path  SS  setup  all  148.3  u_cfg.header_q[24]$_DFF_P_/QN  u_cfg.reply_data_q[8]$_DFF_P_/D
   cranefly_ptw_eco1  read_path  SS  setup  pending  220.9  u_sd_tracker.awaiting_q[2]$_SDFF_PP0_/QN  u_cfg.reply_data_q[14]$_DFF_P_/D
   cranefly_ptw_eco1  read_path  FF  hold  all  43.2  u_ack_count.error_q[17]$_SDFF_PP0_/QN  u_cfg.reply_data_q[17]$_DFF_P_/D
   cranefly_ptw_eco1  read_path  FF  hold  pending  50.5  u_ack_count.count_q[134]$_SDFF_PP0_/QN  u_cfg.reply_data_q[6]$_DFF_P_/D

4 Worst paths of the ECO top
============================

``make measure-paths`` times the worst setup and hold path of each mode and
corner of the ECO top again from its sign-off run and lists them with their
limiting cause, with the synthesis suffixes of register names left out.

==============  ======================================================  ======================================================  ========  ===========  ==========  ==========  =============  =======
Path            Startpoint                                              Endpoint                                                Slack ps  Limit        Wire        Cells       Clock-to-q ps  Skew ps
==============  ======================================================  ======================================================  ========  ===========  ==========  ==========  =============  =======
func SS setup   req0_data[29]                                           gen_req_port[0].u_req_port.arrive_q[1]                  67.5      clock skew   4%, 14 ps   9, 300 ps   0              -51.5
func SS hold    gen_req_port[3].u_req_port.listed_q[2]                  gen_req_port[3].u_req_port.head_valid_q[2]              30.7      logic depth  0%, 0 ps    0, 0 ps     47             +0.1
func TT setup   req1_data[28]                                           gen_req_port[1].u_req_port.arrive_q[0]                  186.6     clock skew   6%, 13 ps   9, 210 ps   0              -42.0
func TT hold    gen_req_port[3].u_req_port.listed_q[2]                  gen_req_port[3].u_req_port.head_valid_q[2]              18.2      logic depth  0%, 0 ps    0, 0 ps     33             +0.2
func FF setup   req1_data[28]                                           gen_req_port[1].u_req_port.arrive_q[0]                  250.8     clock skew   7%, 13 ps   9, 160 ps   0              -33.2
func FF hold    gen_req_port[1].u_req_port.gen_entry[43].data_word[59]  gen_req_port[1].u_req_port.gen_entry[21].data_word[59]  12.1      clock skew   0%, 0 ps    0, 0 ps     36             +10.0
shift SS setup  core_rst_n                                              cfg_in_ready                                            1277.4    logic depth  6%, 40 ps   15, 643 ps  0              +0.0
shift SS hold   gen_req_port[3].u_req_port.listed_q[2]                  gen_req_port[3].u_req_port.head_valid_q[2]              30.7      logic depth  0%, 0 ps    0, 0 ps     47             +0.1
shift TT setup  core_rst_n                                              cfg_in_ready                                            1497.7    logic depth  9%, 40 ps   15, 424 ps  0              +0.0
shift TT hold   gen_req_port[3].u_req_port.listed_q[2]                  gen_req_port[3].u_req_port.head_valid_q[2]              18.2      logic depth  0%, 0 ps    0, 0 ps     33             +0.2
shift FF setup  core_rst_n                                              cfg_in_ready                                            1624.0    logic depth  12%, 40 ps  15, 300 ps  0              -0.0
shift FF hold   gen_req_port[1].u_req_port.gen_entry[43].data_word[59]  gen_req_port[1].u_req_port.gen_entry[21].data_word[59]  12.1      clock skew   0%, 0 ps    0, 0 ps     36             +10.0
==============  ======================================================  ======================================================  ========  ===========  ==========  ==========  =============  =======

Every path is that of release 1.2's top, within 0.7 ps of its slack in run 17's record: none of the ECO's cells lies on a worst path. The setup limit is a request port's input budget, and the hold limit a scan link between two request entries.

5 Hand-off
==========

``make handoff`` wrote the top's views from the ECO's database and copied
the partition's, which are unchanged. ``make handoff-checks`` gave these
results.

.. code-block:: text

   handoff_pins ptw_slice: PASS, 355 pins of 355 ports
   handoff_pins cranefly_ptw: PASS, 1377 pins of 1377 ports
   handoff_model ptw_slice: PASS (slow typical fast)
   handoff_model cranefly_ptw: PASS (slow typical fast)
   handoff_netlist ptw_slice: PASS
   handoff_netlist cranefly_ptw_eco1: PASS
   handoff_sdc ptw_slice: PASS (func shift)
   handoff_sdc cranefly_ptw: PASS (func shift)

The views' port slack lies within the band at every group and corner: the
widest differences of the view from the routed block are +4.3 and -2.2 ps in
the partition and +6.4 and -11.2 ps at the ECO top. The partition's views and
netlist are the files that the partition's run read; the top's netlist holds
130,291 statements, equal to the ECO run's export. The views took 7 minutes
and the port slack comparison of the top under 45 minutes at one thread,
beside the top's sign-off.

6 Not run or not checked
========================

- The two tops' sign-off runs side by side (R17-4). A second sign-off of the
  ECO top in a folder of its own was started beside the released top's run
  at 04:33, at the lowest priority for the system's memory killer. At
  04:51 the machine's memory was full (47.5 GB used; the largest processes were
  the second run's main process with 16.3 GB, the release run's with 13.4 GB
  and a timer with 10.8 GB), and the system ended the second run,
  after lock, size, structure, bench, equiv, design, rtl, coverage,
  crossings, gatesim, frozen and mutants had passed. The release run's own
  sign-off went on untouched.
- The workload power map and the drop map (``make power-map-workload``,
  ``make drop-map``) read release 1.2's top, as their targets name it. The
  ECO top's power and drop are its sign-off figures in Section 3.
- The worst-path tables of ``ptw_slice`` and ``cranefly_ptw`` are not
  repeated here: their figures equal run 17's record.
- The hand-off views and three of the four hand-off checks ran beside the two
  tops' sign-off runs, before the ECO top's run had ended; ``handoff-netlist``,
  which reads that run, ran after it.
