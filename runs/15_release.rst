==================================================
Run 15: release 1.1, both levels signed off
==================================================

1 Verdicts
==========

Both levels were rebuilt from a clean checkout of commit 89374cf, beside the
locked limits, with ``make signoff SIGNOFF_FLAGS=--record`` at the default of
four layout threads. The run's top level stopped at once with a sign-off
error, because the build folder still held a top sign-off folder from an
earlier run of the same commit that had been stopped by hand. That folder was
removed, and ``make signoff-top SIGNOFF_FLAGS=--record``, ``make
signoff-scripts`` and ``make signoff-records`` were run again on the same
build, so the top was judged on the GDS and the partition run that the first
call had made. The build took 14 minutes with the partition's sign-off and
the own checks, and the top's sign-off 97 minutes.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
   SIGNOFF PASS cranefly_ptw: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record

The own scripts gave these lines.

.. code-block:: text

   pass scan-shift
   pass reset-x
   pass measure-flat-timing
   pass measure-level-slice
   pass measure-level-top
   FAIL measure-wire-rc
   pass measure-stages
   FAIL measure-paths
   written power-map-workload
   written drop-map

The wire RC correlation misses its target at 21.5% (21.6% in release 1.0),
so ``make signoff`` ends with a failure and the design is not signed off in
full. The miss stands in ``signoff/pending``. ``make measure-paths``, which
judges nothing but records the worst paths, stopped on its own consistency
check: it timed the partition's third setup path again at 68.6 ps against
sign-off's 74.4 ps, more than it allows. Its tables are therefore not given
here, and the cause was not looked into in this run.

2 Figures
=========

The sign-off figures of the release are given in the following table beside
those of run 11. They are recorded in ``runs/signoff.csv``.

=================================  =================  =================  =================  =================
Figure                             ptw_slice, run 11  ptw_slice, run 15  top, run 11        top, run 15
=================================  =================  =================  =================  =================
Setup slack, SS                    +86.9 ps           +74.4 ps           +61.4 ps           +67.6 ps
Hold slack, worst corner           +12.2 ps           +12.9 ps           +5.9 ps            +12.1 ps
Static drop, VDD                   0.18%              0.19%              0.81%              0.81%
Static drop, VSS                   0.19%              0.22%              0.90%              0.90%
Power in the workload              24.62 mW           24.61 mW           121.5 mW           121.7 mW
Synthesized logic cells            11,414             11,414             43,537             46,334
Placed cells                       14,359             13,280             72,086             64,621
Hold-fix buffers                   1,423              356                11,994             1,203
Cell area                          2,409 um2          2,316 um2          12,700 um2         12,029 um2
Wire length                        138,300 um         143,690 um         790,720 um         835,450 um
Mutants caught, all and control    26/30, 16/20       26/30, 16/20       29/30, 15/20       29/30, 15/20
=================================  =================  =================  =================  =================

Placed cells leave out fill, decap, taps and macros. The wire grew by 5.4 mm
in the partition and 44.7 mm at the top, about the length that the chains
along the tree added. The top's synthesized netlist grew by 2,797 logic cells,
since synthesis of the top reads the partition's new slow view. The partition
lost 12.5 ps of setup slack to repairs that took other courses. Its worst
path is still logic depth from the request queue's state.

The project's own checks on the same layouts gave these results.

==================================  ===========================================
Check                               Result
==================================  ===========================================
Scan shift, every chain             pass, 4 partition chains and 24 top chains
Floorplan and scan check            pass, longest core_clk chain 1,510 of a
                                    mean 1,508.5; corridor clear
Reset X                             pass at both levels
Flat timing, top with four copies   pass, setup +63.5 ps (slow) and hold
                                    +12.0 ps (fast)
SLVT share                          0.6% partition, 5.3% top's own, 3.1% in all
Clock insertion, SS                 core_clk 379.7 ps mean over 33,208
                                    registers; fabric_clk 385.4 ps over 1,004
Port skew, SS                       top 14.5 ps (core_clk), 9.2 ps
                                    (fabric_clk)
Stage margins                       pass: post-CTS prediction +4.1 ps
                                    partition, +2.5 ps top
Wire RC                             FAIL: 21.5% against 10%
Hand-off views (``make              pins, netlist and SDC pass; port slack
handoff-checks``)                   misses its band in 14 groups of the
                                    partition and 11 of the top
==================================  ===========================================

3 Static drop
=============

The drop map of the run reads these worst nodes, the partitions' pin middles,
as in release 1.0. The corridor changed the drop by less than 0.002% of the
supply.

.. code-block:: text

   VDD   worst     0.813    5.693  u_slice1    209.304  330.204  over u_slice1
   VSS   worst     0.902    6.311  u_slice3    209.304   62.220  over u_slice3

4 Not run or not checked
========================

- The worst-path tables of ``make measure-paths`` (Section 1).
- ``make measure-hold-buffers`` was run on the layout of build 13c (run 13),
  which equals this release's partition and differs at the top only by the
  corridor; it was not run again on this release's top.
- The Integration Notes keep release 1.0's figures where they name run 11;
  only the summary, the clock arrival table and the chains were taken from
  this run.
