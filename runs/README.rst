=================
Cranefly-PTW Runs
=================

1 Table of runs
===============

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at the slow corner on core_clk, in ps; overflow is the
global router's; area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 9 9 9 9 8 16

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 02
     - cranefly_ptw
     - synthesis, ideal clocks
     - -47.7
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 03
     - ptw_slice
     - placement
     - +31
     - \-
     - \-
     - 0
     - \-
     - \-
   * - 03
     - cranefly_ptw
     - placement
     - -32.2
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 06
     - ptw_slice
     - sign-off, partial
     - +57.4
     - 0
     - +12.0
     - 0
     - not run
     - \-
   * - 07
     - ptw_slice
     - whole sign-off
     - +57.6
     - 0
     - +10.5
     - 0
     - 0
     - 2,388
   * - 07
     - cranefly_ptw
     - whole sign-off, first layout
     - \-
     - \-
     - -143.9 (shift)
     - 0
     - overlap of u_slice1
     - \-
   * - 08
     - ptw_slice
     - whole sign-off, PASS
     - +57.6
     - 0
     - +10.5
     - 0
     - 0
     - 2,388
   * - 08
     - cranefly_ptw
     - whole sign-off, ir open
     - +39.9
     - 0
     - +10.3
     - 0
     - 0
     - 12,820
   * - 09
     - cranefly_ptw
     - partial sign-off, new grid
     - +25.1 (flow)
     - \-
     - \-
     - 0
     - 0
     - \-
   * - 10
     - ptw_slice
     - whole sign-off, PASS
     - +86.9
     - 0
     - +12.2
     - 0
     - 0
     - 2,409
   * - 10
     - cranefly_ptw
     - whole sign-off, stale open item
     - +61.4
     - 0
     - +5.9
     - 0
     - 0
     - 12,700
   * - 11
     - ptw_slice
     - release, PASS
     - +86.9
     - 0
     - +12.2
     - 0
     - 0
     - 2,409
   * - 11
     - cranefly_ptw
     - release, PASS
     - +61.4
     - 0
     - +5.9
     - 0
     - 0
     - 12,700
   * - 12
     - both
     - measurement of run 11's hold buffers
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 13c
     - ptw_slice
     - route, flow's extraction
     - +63.5
     - \-
     - +12.0
     - 0
     - \-
     - \-
   * - 13c
     - cranefly_ptw
     - route, flow's extraction
     - +65.6
     - \-
     - +12.7
     - 0
     - \-
     - \-
   * - 14
     - ptw_slice
     - whole sign-off, PASS
     - +86.9
     - 0
     - +12.2
     - 0
     - 0
     - 2,409
   * - 14
     - cranefly_ptw
     - partial sign-off, corridor
     - +38.3
     - \-
     - +8.9
     - 0
     - 0
     - \-
   * - 15
     - ptw_slice
     - release 1.1, PASS
     - +74.4
     - 0
     - +12.9
     - 0
     - 0
     - 2,316
   * - 15
     - cranefly_ptw
     - release 1.1, PASS
     - +67.6
     - 0
     - +12.1
     - 0
     - 0
     - 12,029
   * - 16
     - ptw_slice
     - whole sign-off again, PASS
     - +74.4
     - 0
     - +12.9
     - 0
     - 0
     - 2,316
   * - 16
     - cranefly_ptw
     - partial sign-off, slack
     - +67.6
     - \-
     - +12.1
     - \-
     - \-
     - \-
   * - 16a
     - ptw_slice
     - route without timing, flow's own extraction
     - +36.2
     - \-
     - +10.7
     - 0
     - 0
     - \-
   * - 16d
     - ptw_slice
     - route with a layer plan, flow's own extraction
     - +33.5
     - \-
     - +12.6
     - 1
     - 0
     - \-
   * - 17
     - ptw_slice
     - release 1.2, PASS
     - +74.4
     - 0
     - +12.9
     - 0
     - 0
     - 2,316
   * - 17
     - cranefly_ptw
     - release 1.2, PASS
     - +67.6
     - 0
     - +12.1
     - 0
     - 0
     - 12,029
   * - 18a
     - cranefly_ptw_eco1
     - ECO 1 trial, partial sign-off
     - +67.5
     - 0
     - +12.1
     - \-
     - 0
     - \-
   * - 18
     - ptw_slice, cranefly_ptw
     - ECO 1 release run, both PASS
     - +74.4, +67.6
     - 0
     - +12.9, +12.1
     - 0
     - 0
     - 2,316, 12,029
   * - 18
     - cranefly_ptw_eco1
     - ended for lack of memory
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - 19
     - ptw_slice, cranefly_ptw
     - release 1.3 run, both PASS
     - +74.4, +67.6
     - 0
     - +12.9, +12.1
     - 0
     - 0
     - 2,316, 12,029
   * - 19
     - cranefly_ptw_eco1
     - release 1.3 run, ECO top PASS
     - +67.5
     - 0
     - +12.1
     - 0
     - 0
     - 12,067
   * - 20
     - cranefly_ptw
     - clock trunk trial B, sign-off slack check
     - +61.0
     - 0
     - +10.8
     - 0
     - \-
     - \-
   * - 20
     - cranefly_ptw
     - pointer bound, base clock tree, sign-off slack check
     - +58.0
     - 0
     - +11.3
     - 0
     - \-
     - \-
   * - 21
     - ptw_slice, cranefly_ptw
     - release 1.4 run: PASS, FAIL (a port buffer)
     - +74.4, +58.0
     - 0
     - +12.9, +11.3
     - 0
     - 0
     - 2,316, 11,948
   * - 21
     - cranefly_ptw_eco1
     - release 1.4 run: FAIL (the same port buffer)
     - +59.8
     - 0
     - +11.3
     - 0
     - 0
     - 11,983
   * - 21
     - cranefly_ptw, cranefly_ptw_eco1
     - port buffer repair, sign-off electrical and slack checks, both pass
     - +55.1, +56.9
     - 0
     - +11.3, +11.3
     - 0
     - \-
     - \-
   * - 22
     - ptw_slice, cranefly_ptw
     - release 1.4 run: PASS, FAIL (parasitics, power, ir: a port buffer's name)
     - +74.4, +55.1
     - 0
     - +12.9, +11.3
     - 0
     - 0
     - 2,316, 11,948
   * - 22
     - cranefly_ptw_eco1
     - release 1.4 run: ECO top FAIL (the same three checks)
     - +56.9
     - 0
     - +11.3
     - 0
     - 0
     - 11,983
   * - 22
     - cranefly_ptw, cranefly_ptw_eco1
     - port buffer renamed, sign-off checks with --only: base top parasitics, power, ir, electrical, slack and lvs pass; ECO top frozen, parasitics, power, ir, electrical and slack pass
     - +46.2, +48.0
     - 0
     - +11.3, +11.3
     - 0
     - \-
     - \-
   * - 23
     - ptw_slice, cranefly_ptw
     - release 1.4 run: PASS, PASS
     - +74.4, +46.2
     - 0
     - +12.9, +11.3
     - 0
     - 0
     - 2,316, 11,948
   * - 23
     - cranefly_ptw_eco1
     - release 1.4 run: ECO top PASS
     - +48.0
     - 0
     - +11.3
     - 0
     - 0
     - 11,983
   * - 24
     - cranefly_ptw
     - mends' layout, global route: 1 M2 edge over at 0.20, none at 0.15
     - +78.1
     - \-
     - +11.4
     - 1, 0
     - \-
     - \-
   * - 24
     - ptw_slice, cranefly_ptw, cranefly_ptw_eco1
     - mends' layout, sign-off slack and electrical checks with --only, all pass
     - +56.4, +97.2, +96.9
     - 0
     - +15.1, +6.7, +7.0
     - 0
     - \-
     - \-
   * - 25
     - ptw_slice
     - release run of the mends: FAIL (mutants 83.3%, die area 15,635 um2), stopped
     - +56.4
     - 0
     - +15.1
     - 0
     - 0
     - 2,335
   * - 26
     - ptw_slice
     - sign-off of the main line, held outline: PASS
     - +73.6
     - 0
     - +13.5
     - 0
     - 0
     - 2,349
   * - 26
     - cranefly_ptw_eco1, cranefly_ptw
     - sign-off of the main line: ECO top PASS; base top's run ended for want of memory
     - +53.6, \-
     - 0
     - +11.3, \-
     - 0
     - 0, \-
     - 12,144, \-
   * - 27
     - ptw_slice, cranefly_ptw
     - release 1.5 run: PASS, PASS
     - +73.6, +53.8
     - 0
     - +13.5, +11.3
     - 0
     - 0
     - 2,349, 12,104
   * - 27
     - cranefly_ptw_eco1
     - release 1.5 run: ECO top PASS
     - +53.6
     - 0
     - +11.3
     - 0
     - 0
     - 12,144
   * - 28
     - cranefly_ptw bench
     - the bench on 43 faults of the RTL's package: 43 killed; function checks of the three configurations pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

Area is the sign-off command's cell area figure. ``signoff.csv`` holds the
figures of run 27 as the sign-off command wrote them with ``--record``: those
of release 1.5's partition and two tops, whose layouts equal run 26's.
The pictures in ``pictures/`` are written by ``make picture-slice``, ``make
picture-top``, ``make power-map-top``, ``make power-map-workload`` and ``make
drop-map`` from the layouts and sign-off runs named in the records, and are
copied here by hand, the partition's with PICTURE_RESOLUTION=0.32. The
layout pictures of the partition, the top and the ECO top and the picture of
the ECO's new cells (``make picture-slice``, ``make picture-top``, ``make
picture-eco1`` and ``make picture-eco1-cells``), the workload power map and
the drop map are those of run 27. The power map of the placement is that of
an earlier run, since the release run does not write it.
``run21_cranefly_ptw_eco1_final.png`` is the ECO top of run 21, release
1.4's first release run, whose tops failed sign-off.
``run26_cranefly_ptw_eco1_final.png`` is the ECO top that run 26 signed
off, whose layout run 27 built again.

2 Releases
==========

Each release is made by ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of one commit. The following table lists each release with that
commit, its run and the run's verdicts. The run records give the start time
of a run but not its date, so no date is listed.

=======  =======  ===  ==============================================  ===================================
Release  Commit   Run  Sign-off verdicts, checks passed                Own checks failed in the run
=======  =======  ===  ==============================================  ===================================
1.0      8e53932  11   ptw_slice PASS (28), cranefly_ptw PASS (29)     wire RC
1.1      89374cf  15   ptw_slice PASS (28), cranefly_ptw PASS (29)     wire RC, worst-path record
1.2      348e90b  17   ptw_slice PASS (28), cranefly_ptw PASS (29)     wire RC
1.3      7615315  19   ptw_slice PASS (28), cranefly_ptw PASS (29),    wire RC, equivalence proof of the
                       cranefly_ptw_eco1 PASS (30)                     ECO netlist
1.4      a7e5502  23   ptw_slice PASS (28), cranefly_ptw PASS (29),    wire RC, wrong ECO netlists of the
                       cranefly_ptw_eco1 PASS (30)                     equivalence proof
1.5      443d149  27   ptw_slice PASS (28), cranefly_ptw PASS (29),    wire RC, wrong ECO netlists of the
                       cranefly_ptw_eco1 PASS (30)                     equivalence proof
=======  =======  ===  ==============================================  ===================================

2.1 RTL freeze
--------------

The RTL is frozen from the commit that records run 08. At freeze the outline
of ptw_slice is 127.44 um by 122.26 um, from 54.0% starting utilization of a
core of 123.12 um by 117.94 um, and that of cranefly_ptw is 275.18 um by
550.37 um, with the partitions in one column along the east edge. A later RTL
change needs a reason from a report, a review or a failing test.

2.2 Release 1.0
---------------

Release 1.0 is run 11, which took about two hours, 97 minutes of it in the
top's sign-off. Its layouts held 17,686 hold-fix buffers among 129,522 placed
cells, a scan pattern took 3,252 shift cycles, and the wire RC correlation
read 21.6%. Its record is that of run 11.

2.3 Release 1.1
---------------

Release 1.1 recovered the hold-fix buffers from 17,686 to 2,627, balanced the
scan chains to 1,510 shift cycles a pattern and opened the corridor to the
thermal monitor's keep-out. The top's sign-off first stopped on a folder left
by a run stopped by hand, and was run again on the same build. The build, the
partition's sign-off and the own checks took 14 minutes and the top's
sign-off 97. The worst-path record stopped on its own consistency check, and
the hand-off views' port slack missed its band. The record is that of run 15,
and its figures against release 1.0 are in its Section 2.

2.4 Release 1.2
---------------

Release 1.2 closed the hand-off views' port slack, whose faults were the
check's own (Cranefly-PTW Integration Notes, Section 12.3). Every check of the
sign-off command passes at both levels, and the top's levels check finds each
partition copy's own run passed on the same GDS. The work behind the release
is in the record of run 16 (the worst paths) and the Cranefly-PTW Flow
Library, Sections 2.3 and 2.4 (the router's layer choice). The wire RC
correlation still misses its target. The per-layer values match extraction,
and the error that remains is the detailed router's own trading of runs
between layers of one direction, which no estimate before detailed routing
sees. The run took 147 minutes, 131 of them in the top's sign-off, with four
layout threads. Other jobs shared the machine for its first hour, so the times
are longer than run 15's. Its figures are the rows of ``ptw_slice`` and
``cranefly_ptw`` in ``signoff.csv``, which run 19 wrote again unchanged.
The following table compares the release with release 1.1.

=====================================  ===================  ===================
Figure                                 Release 1.1, run 15  Release 1.2, run 17
=====================================  ===================  ===================
Wire RC, mean absolute error           21.5%                21.5%
Views' port slack, partition           +11.8, -13.5 ps      +1.5, -2.2 ps
Views' port slack, top                 +13.2, -38.1 ps      +3.2, -14.7 ps
Partition setup and hold slack         +74.4, +12.9 ps      +74.4, +12.9 ps
Top setup and hold slack               +67.6, +12.1 ps      +67.6, +12.1 ps
Wire length, partition and top         143,686, 835,451 um  143,686, 835,451 um
Vias, partition and top                169,143, 737,198     169,143, 737,198
Placed cells, partition and top        13,280, 64,621       13,280, 64,621
Hold buffers, partition and top        356, 1,203           356, 1,203
Power in the workload                  121.7 mW             121.7 mW
Partition's detailed route, 4 threads  2.2 s                3.0 s
=====================================  ===================  ===================

The views' port slack is the widest difference of the view from the routed
block over all port groups and corners, optimistic first. Run 15's views'
port slack, vias and route time were read on its layout built again from
commit 7fd8d48 in run 16, whose sign-off figures equal run 15's. The route
time of run 17 was taken while other jobs shared the machine. The wire RC
figure is unchanged because no layout input changed, and neither way of the
layer-choice study of run 16 gained enough to be adopted.

2.5 Release 1.3 and ECO 1
-------------------------

Release 1.3 is release 1.2's layout with ECO 1, the first functional change
after release. It adds the register ACK_PENDING, which names the endpoint
ports that hold a shootdown back, and revision 2 in the ID register. The
frozen design's RTL, testbench, constraints and layout scripts are unchanged,
and ``make`` still rebuilds release 1.2's two databases, which gave the same
sign-off figures in run 19 as in run 17. The change is one patch,
``eco/eco1_ack_pending/eco1.patch``, which make applies to a copy of the RTL
and testbench in the build folder. The patched top is synthesized with the
released script, and ``flow/cranefly_ptw/eco.tcl`` copies the fan-in cones of
the 38 changed registers into the released top's routed database, legalizes
the new cells with every start cell locked, and routes the changed nets
incrementally (Cranefly-PTW Flow Library, Section 4). The ECO top has its own
sign-off configuration, ``signoff/cranefly_ptw_eco1.toml``, with the top's
locked limits, a frozen table and the goals of the plan. ``make handoff``
builds the top's views from the ECO's database. Besides the wire RC
correlation, the equivalence proof of the ECO netlist against the patched RTL
failed, since it ended at its budget without an answer. The stage's figures
against its plan are given in the following table. The stage of run 19 gave
the figures of the trial, run 18a.

=======================  =============  ==================================
Figure                   Plan           Run 19
=======================  =============  ==================================
Cells added              at most 640    614
Cells removed            209            209
Cells resized or moved   0              0 and 0
Nets rerouted            at most 2,000  1,789 (1,182 changed by the stage)
Register read setup, SS  +200 ps        +220.9 ps, all paths +148.3 ps
Register read hold, FF   +40 ps         +50.5 ps, all paths +43.2 ps
Worst setup and hold     unchanged      +67.5 ps and +12.1 ps
=======================  =============  ==================================

The counts are the sign-off command's frozen figures and the worst slacks its
slack figures of the ECO top. The register read is timed on the ECO top's
sign-off netlist and parasitics with OpenROAD's timer (``make
measure-read-path``). The following table compares the release with
release 1.2.

===========================  ==============================  ==============================
Figure                       Release 1.2, run 17             Release 1.3, run 19
===========================  ==============================  ==============================
Top setup and hold slack     +67.6, +12.1 ps                 +67.5 ps, +12.1 ps
Flat timing, setup and hold  +66.4, +12.0 ps                 +66.4 ps, +12.0 ps
Placed cells, top            64,621                          65,026
Hold buffers, top            1,203                           1,203
Wire length, top             835,451 um                      843,868 um
Vias, top                    737,198                         749,278
Power in the workload        121.7 mW                        121.7 mW
Register read setup, SS      +699.8 ps, all paths +247.6 ps  +220.9 ps, all paths +148.3 ps
Views' port slack, top       +6.4, -10.7 ps                  +6.4, -11.2 ps
Partition                    unchanged                       unchanged
===========================  ==============================  ==============================

Release 1.2's flat timing and views' port slack are those of OpenROAD's timer
on release 1.2's layouts (Cranefly-PTW Flow Library, Section 3.4). Release
1.2's register read row is the same class on release 1.2's top, whose cones
then held no ACK_PENDING term (run 19's sign-off of ``cranefly_ptw``). Since
release 1.3, the flat timing, the stage margins and the hand-off views' port
slack comparison time on OpenROAD's timer, as sign-off does. On the layouts
of release 1.2 the flat timing read +66.4 ps setup (before +63.5) and +12.0
ps hold, the stage margins +8.5 ps at the partition and -2.4 ps at the top
(before +4.1 and +2.5), and the views' port slack +4.3 and -2.2 ps at the
partition and +6.4 and -10.7 ps at the top (before +1.5 and -2.2, +3.2 and
-14.7), all within their limits.

The release run took 322 minutes with four layout threads: 11 for the build
of both levels and the ECO, 3 for the partition's sign-off, 124 for release
1.2's top, 128 for the ECO top and 57 for the own checks and records. The two
tops' sign-off runs side by side do not fit the machine's 47 GB. In run 18,
and again in a trial beside run 19 at the lowest priority for the system's
memory killer, the system ended the second run. ``make signoff`` therefore
runs the three configurations one after the other, each in its own folder
with one verdict line. The records are those of runs 18 and 19.

2.6 Release 1.4
---------------

Release 1.4 is run 23, from commit a7e5502. It keeps the partition of releases
1.1 to 1.3 and builds a new base top from the netlist that the bound on the
Gray pointers' crossing paths gives (Cranefly-PTW Specification, Section 9.4),
with the tree builder's clock trees that the clock plan keeps (Cranefly-PTW
Flow Library, Section 5). ECO 1 is carried onto it with the same patch and
stage. The first release run, run 21 from commit b918e99, failed both tops on
one input port that the timing repair after the top's clock tree had left
without its buffer (req2_data[40]); the top's finish stage now puts such loads
behind a buffer on the routed database (Cranefly-PTW Flow Library, Section
4.4). The second release run, run 22 from commit 47d037f, added that buffer
and failed both tops again, on the power, ir and parasitics checks: the buffer
was named after the port, with its brackets, and sign-off's extraction left
the port's two nets without parasitics. From commit b60c6be the buffer and its
net get plain names. On a copy of run 22's build with the plain name, the base
top's parasitics, power, ir, electrical, slack and lvs checks pass in an
``--only`` run, at +46.2 ps setup: the port's path reads 8.9 ps less with its
nets extracted. The records of runs 21 and 22 give their figures. A first
start of run 22 from commit 16ca8d7 was stopped after 18 minutes, since two
bad inputs of the own checks read the ECO top's sign-off run before it
existed; commit 47d037f moved them after the tops' runs. The third release
run, run 23 from commit a7e5502, holds both fixes. All three configurations
give SIGNOFF PASS, the frozen check among the ECO top's. The equivalence proof
of the ECO netlist passes (EQUIVALENT in 26 s). Besides the wire RC
correlation, the two wrong ECO netlists inside the ECO's cone got no answer
from the equivalence tool and fail. The clock work misses its arrival and skew
targets and loses slack and hold buffers against release 1.3
(``signoff/pending``, clock_targets). The following table compares the release
with release 1.3; run 23's record gives the whole comparison and the clock
figures against the targets.

========================================  ====================  ====================
Figure                                    Release 1.3, run 19   Release 1.4, run 23
========================================  ====================  ====================
Top setup and hold slack                  +67.5, +12.1 ps       +48.0, +11.3 ps
Flat timing, setup and hold               +66.4, +12.0 ps       +51.0 ps, +11.6 ps
core_clk at the port registers, SS        394.1 ps              360.8 ps
Skew of the top's core_clk registers, SS  29.7 ps               45.5 ps
Placed cells, top                         65,026                62,933
Hold buffers, top                         1,203                 1,351
Wire length, top                          843,868 um            840,848 um
Vias, top                                 749,278               749,968
Power in the workload                     121.7 mW              121.9 mW
ECO cells added, nets rerouted            614, 1,789            586, 1,525
Views' port slack, top                    +6.4, -11.2 ps        +1.9 ps, -7.7 ps
Partition                                 unchanged             unchanged
========================================  ====================  ====================

2.7 Release 1.5
---------------

Release 1.5 is run 27, from commit 443d149. It mends two defects of release
1.4: a walk's response no longer leaves its partition before the walk's cache
fill is written (Cranefly-PTW Specification, Section 6), and an
acknowledgment pulse in the cycle of a broadcast is judged against the count
before that broadcast (Cranefly-PTW Interface, Section 13). The testbench
gained four sequences: fill_order and ack_broadcast, which fail on release
1.4's RTL with 56 and 5 errors, and queued_misses and sd_neighbours, which
catch two partition mutants of the mends' draw. Both levels are laid out
anew. Run 24 built the mends' layouts and judged their global route and
slack. The first release run, run 25 from commit 62d2d97, failed the
partition on two goals: the mends' cells had grown its core by one grid step,
to a die of 15,635 um2 against 15,600 um2, and five mutants of the new draw
survived (83.3% against 85%). The partition's floorplan now lays out the
freeze outline's core, and the bench caught two of the survivors. Run 26
judged commit 47ac492 on layouts built in another checkout, with the two tops
side by side: the partition and the ECO top passed, and the system ended the
base top's run for want of memory. Run 27, from a clean checkout of commit
443d149 with the tops one after the other, built the same three layouts byte
for byte, and gave SIGNOFF PASS for all three configurations in 305
minutes, the frozen check among the ECO top's. The equivalence proof of the
ECO netlist passes (EQUIVALENT in 31 s). Besides the wire RC correlation, the
two wrong ECO netlists inside the ECO's cone got no answer from the
equivalence tool and fail, as in release 1.4. The clock work misses its
arrival target by more than release 1.4 and meets its skew target, and the
partition needs 84 more hold buffers (``signoff/pending``, clock_targets).
The pins moved with the new netlists (run 27, Section 2). The following table compares the release with release
1.4; run 27's record gives the whole comparison and the clock figures
against the targets.

========================================  ====================  ====================
Figure                                    Release 1.4, run 23   Release 1.5, run 27
========================================  ====================  ====================
Hit throughput and latency                3.9688, 8 cycles      3.9688, 8 cycles
Partition setup and hold slack            +74.4, +12.9 ps       +73.6, +13.5 ps
Partition cells placed, hold buffers      13,280, 356           13,587, 440
Top setup and hold slack                  +48.0, +11.3 ps       +53.6, +11.3 ps
Flat timing, setup and hold               +51.0 ps, +11.6 ps    +56.5 ps, +11.5 ps
core_clk at the port registers, SS        360.8 ps              376.8 ps
Skew of the top's core_clk registers, SS  45.5 ps               27.6 ps
Placed cells, top                         62,933                65,190
Hold buffers, top                         1,351                 1,302
Wire length, top                          840,848 um            842,419 um
Vias, top                                 749,968               750,602
Power in the workload                     121.9 mW              121.6 mW
ECO cells added, nets rerouted            586, 1,525            638, 1,541
Views' port slack, top                    +1.9 ps, -7.7 ps      +4.6 ps, -10.9 ps
========================================  ====================  ====================
