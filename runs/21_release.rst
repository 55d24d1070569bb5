============================================================================
Run 21: release 1.4's release run, failed on one input port without a buffer
============================================================================

1 Verdicts
==========

``make signoff SIGNOFF_FLAGS=--record`` was started at 13:39 from a clean
checkout of commit b918e99 beside the locked limits, with an empty build
folder behind a new link, at the default of four layout threads. It built the
partition and the base top, applied ECO 1's patch, resynthesized the patched
top, ran the ECO stage on the base top's routed database, and then ran the
sign-off command on the three configurations one after the other:
``ptw_slice``, ``cranefly_ptw`` (release 1.4's base top, the ECO's start) and
``cranefly_ptw_eco1`` (the ECO top, which release 1.4 would hand off). The
layouts equal those of
run 20's trial of the pointer bound file for file: the final DEFs of the base
top and the ECO top have the trial's checksums.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cranefly_ptw (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL cranefly_ptw_eco1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

The base top fails one item of the electrical check, and the ECO top
fails the same item, since the ECO stage leaves the port's net as it finds
it. Every other check passes on both tops, the ECO top's frozen check among
them.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2823 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: req2_data[40]
           note: neither Liberty nor the SDC limits fanout

Release 1.4 is therefore not made by this run, and release 1.3 stays the
released design. With ``--record`` the run wrote its figures into its own
checkout's ``runs/signoff.csv``; the committed file keeps run 19's figures,
those of the released design. The own checks and the records
followed the sign-off runs (Section 7). The whole run took 305 minutes: 9 for
the build of both levels and the ECO and the partition's sign-off, 115 for
the base top's sign-off, 122 for the ECO top's, 42 for the own checks and 17
for the records, and make ended with its error on the verdicts.

2 The failed item and its fix
=============================

Every input port of the top gets one buffer (BUFx2) at the start of the
clock-tree stage. The setup repair after the tree then rebuffered the
loads of req2_data[40], took the port's buffer out, and left the port
driving a buffer and the XOR gate ``_64533_`` of the request pool's arrival
logic directly, where sign-off wants a buffer between. The final DEFs of
each stage show it: at the placement stage the port drives one buffer
(``rebuffer1156``), and from the clock-tree stage on it drives
``rebuffer6698`` and ``_64533_``. Release 1.3's top had no such port, and run
20's trial of this top ran only the slack and clock checks, which do not
judge port buffers, so the miss showed first in this run.

The top's finish stage now puts every logic load of an input port behind a
new buffer, on the routed database, before the fill (commit 3726970). It
finds the ports by query, takes the cell that the other 425 port buffers
use, places the buffer at the middle of the loads, legalizes with every other
cell locked and routes the changed nets incrementally. A first try put the
buffer beside the port's pin, where it drove the port's long wire and cost
the path 82 ps at the slow corner (layout slack +12.2 ps); at the loads the
port's driver keeps the long wire.

The following picture is this run's ECO top (``make picture-eco1``), before
the repair, which adds one buffer.

.. image:: pictures/run21_cranefly_ptw_eco1_final.png
   :width: 200

The fix was judged on a copy of this run's build, from the routed base top
of this run, with the finish stage run again and the ECO and both GDS built
from it (build folder ``trial21``, four threads). The stage added one
buffer and routed two nets with no violation, and the layout's own final
timing kept its figures (setup +56.0 ps at the slow corner, hold +11.7 ps at
the fast corner, as before the fix). The ECO stage on the fixed base gave its
figures of this run again (576 cone cells and 10 buffers, 203 removed, 1,160
nets to route, no violation). The sign-off command's checks run on that copy
with ``--only`` gave the results of the following table.

============================================  ====================================  ====================
Configuration and checks                      Result                                Setup and hold slack
============================================  ====================================  ====================
cranefly_ptw: electrical, slack               PASS 13 of 13 and 45 of 45            +55.1 ps, +11.3 ps
cranefly_ptw_eco1: frozen, electrical, slack  PASS 7 of 7, 13 of 13 and 45 of 45    +56.9 ps, +11.3 ps
============================================  ====================================  ====================

Both tops lose 2.9 ps of setup against this run's +58.0 and +59.8 ps, and
no hold: the worst setup path is now the buffered port's, req2_data[40] to
gen_req_port[2].u_req_port.arrive_q[2]. These are ``--only`` runs, which are no
sign-off: the release run of the fixed commit must give the verdicts.

3 Clock figures against the plan and the targets
================================================

The clock plan (Cranefly-PTW Specification, Section 9, and Cranefly-PTW Flow
Library, Section 5) keeps the tree builder's trees at both levels, since none
of the scripted structures of run 20 lost nothing. The fix of Section 2
touches no clock net. The following table gives the targets of release 1.4's
clock work with release 1.3's figures (run 19) and this run's.

=====================================================  ==================  ====================  ================  ==================
Figure                                                 Release 1.3         Target                Run 21            Result
=====================================================  ==================  ====================  ================  ==================
Partition clock pin                                    y = 101.0 um of     the plan's place      y = 101.0 um      met: the plan
                                                       122.26 um                                                   keeps the pin,
                                                                                                                   with its reason
                                                                                                                   (Specification,
                                                                                                                   Section 9.1)
core_clk mean arrival at the top's port registers, SS  391.0 ps (run 17),  at most 343.8 ps      360.8 ps          below 391.0 ps;
                                                       394.1 ps (run 19)   (10% above the                          17.0 ps above
                                                                           plan's least                            343.8 ps: missed
                                                                           insertion), and
                                                                           below 391.0 ps
Skew over the top's own core_clk registers, SS         29.8 ps (run 17),   30 ps or less, with   45.5 ps; derated  missed
                                                       29.7 ps (run 19);   the derated figure    95.1 ps
                                                       derated 84.1 ps     beside it
fabric_clk delay cells at its root                     9 (run 17), 8 (run  fewer, or the plan's  8                 the plan's reason
                                                       19)                 reason                                  (Specification,
                                                                                                                   Section 9.2)
Setup and hold slack, partition                        +74.4 ps, +12.9 ps  not lower             +74.4 ps, +12.9   met
                                                                                                 ps
Setup and hold slack, ECO top                          +67.5 ps, +12.1 ps  not lower             +59.8 ps, +11.3   missed
                                                                                                 ps
Hold-fix buffers                                       top 1,203, each     not more              ECO top 1,351     missed at the top
                                                       partition 356                             (base top
                                                                                                 1,355), each
                                                                                                 partition 356
Longest core_clk scan chain                            1,510 flops         unchanged             1,510 flops       met
Stage margins, post-CTS against signed-off             +8.5 ps partition,  within 30 ps          +8.5 ps           met
                                                       -2.4 ps top                               partition, -3.3
                                                                                                 ps top
Views' port slack against the routed block             partition +4.3,     at most 10 ps         partition +4.3,   met
                                                       -2.2 ps; top +6.4,  optimistic and 30 ps  -2.2 ps; top
                                                       -11.2 ps            pessimistic           +1.9, -7.7 ps
=====================================================  ==================  ====================  ================  ==================

The figures are those of this run's partition and ECO top, as run 19's are
of its ECO top. The ECO top keeps the base top's clock trees: the ECO stage
adds no register and no clock cell, and the frozen check finds no change of
the clock tree. The extraction after the ECO's routing moves the clock
figures by under 1 ps: the base top reads 360.7 ps and 44.9 ps (94.4 ps
derated) in the same rows. The
scan chain row is the ECO top's flush test, this run's own check ``make
scan-shift-eco1`` (22 core_clk chains of 1,509 and 1,510 flops, mean
1,508.5). The stage margins are this run's own check ``make measure-stages``
(Section 7): the clock-tree stage's slack with its written margin of +25 ps
predicts sign-off within 8.5 ps in the partition and 3.3 ps at the top.

Two targets are missed, and the two figures that must not get worse are
worse. The arrival misses the plan's first bound by 17.0 ps, and the skew
misses 30 ps by 15.5 ps; the slack and hold-buffer losses come with the
pointer bound's netlist (run 20, Section 5) and not with a change of clock
structure, of which there is none. Release 1.4's rule keeps the best
structure that loses nothing, which is the builder's tree; the three trunk
attempts of run 20 and this limit are recorded in the Cranefly-PTW Flow
Library, Section 5.4, and the misses stand in ``signoff/pending``
(``clock_targets``).

``make measure-clocks`` read this run's sign-off runs of the partition and
the ECO top and gave the figures of the following table, against run 19's
(Cranefly-PTW Runs, run 20, Section 2). Arrivals are midway between early and
late, in ps, as minimum, mean and maximum. It ran first from a second
checkout of the same commit that read this run's build, beside the ECO top's
sign-off, and the run's own record ``measure-clocks`` gave the same figures
at its end.

==============================================================  ==========  ========================  ========================
Figure                                                          Corner      Run 19                    Run 21
==============================================================  ==========  ========================  ========================
Partition registers (3,419)                                     SS, TT, FF  176.6 / 184.0 / 191.7,    the same
                                                                            127.1 / 133.5 / 139.3,
                                                                            99.1 / 105.0 / 110.5
Top's core_clk registers (19,514)                               SS          376.4 / 391.1 / 406.1     343.1 / 360.1 / 388.6
                                                                TT          278.1 / 291.2 / 304.1     259.9 / 271.1 / 289.4
                                                                FF          221.7 / 234.0 / 245.4     210.1 / 219.7 / 234.6
Top's partition pins (4)                                        SS          204.7 / 216.1 / 226.2     188.0 / 193.9 / 200.0
                                                                TT          155.9 / 165.8 / 174.4     143.7 / 150.6 / 158.1
                                                                FF          127.7 / 136.9 / 144.5     117.7 / 125.1 / 133.2
Top's fabric_clk registers (1,004)                              SS          375.0 / 384.8 / 392.8     368.4 / 376.5 / 385.3
                                                                TT          272.6 / 280.5 / 287.3     270.0 / 277.1 / 283.4
                                                                FF          212.1 / 219.4 / 225.8     212.1 / 218.8 / 223.9
Top's port registers' mean, core_clk                            SS, TT, FF  394.1, 293.3, 235.9       360.8, 273.4, 222.8
Top's port registers' mean, fabric_clk                          SS, TT, FF  378.1, 275.7, 215.5       373.3, 275.6, 218.2
Top's core_clk skew, plain and derated                          SS          29.7 and 84.1             45.5 and 95.1
                                                                TT          25.9 and 64.7             29.6 and 66.9
                                                                FF          23.7 and 53.8             24.5 and 53.6
Top's fabric_clk skew, plain and derated                        SS, TT, FF  not listed                16.9 and 65.6, 13.4 and
                                                                                                      48.4, 11.7 and 38.8
Top's core_clk tree: cells, of them clock gates; routed wire                2,526, 431; 85,067.4 um   2,747, 431; 85,978.7 um
Top's fabric_clk tree: cells, of them delay cells; routed wire              133, 8; 3,465.1 um        114, 8; 3,136.4 um
Partition's tree: cells, of them clock gates; routed wire                   332, 44; 11,803.9 um      the same
Clock power in the workload, TT, top and partition                          3.941 mW of 121.657 mW;   4.193 mW of 121.910 mW;
                                                                            0.753 mW of 24.614 mW     0.753 mW of 24.614 mW
==============================================================  ==========  ========================  ========================

The builder's tree on the pointer bound's netlist reaches the partitions
22.2 ps and the top's registers 31.0 ps sooner at the slow corner than on
release 1.3's, and spreads the top's registers 15.8 ps wider, with 221 more
core_clk tree cells and 911 um more clock wire. fabric_clk keeps its 8 delay
cells at the root and arrives 8.3 ps sooner. The port registers' means lie
0.7, 2.3 and 3.1 ps from the all-register means at SS, TT and FF, which the
port budgets count from (Cranefly-PTW Specification, Section 9.5). The
partition's figures equal run 19's.

4 The ECO stage
===============

The stage ran on the base top's ``6_final.odb`` as built in this run. The
patch and the stage are those of release 1.3: the new base needed no change
of either. The synthesis of the patched top also reads the pointer bound, so
its cones differ from release 1.3's: 576 cone cells against 603. The list of
removed start cells in ``signoff/cranefly_ptw_eco1.removed.toml`` is the one
that ``scripts/eco_removed.py`` wrote from the stage's record in run 20 on
the same layout. The following table gives the stage's figures against the
plan of the Cranefly-PTW Flow Library, Section 4.2, and against run 19.

====================  ==============  ========================  ==========================
Figure                Plan            Run 19                    Run 21
====================  ==============  ========================  ==========================
Cone cells            603             603                       576
Cells added           at most 640     614 (603 and 11 buffers)  586 (576 and 10 buffers)
Cells removed         209             209                       203
Cells resized         0               0                         0
Cells moved           0               0                         0
Nets rerouted         at most 2,000   1,789 (1,182 changed by   1,525 (1,160 changed by
                                      the stage)                the stage)
Filler cells removed  not planned     2,024, the rest put back  1,951, the rest put back
Routing violations    0               0                         0
Hold-fix buffers      not planned     1,203, none removed       1,351 (1,355 in the base
                                                                top)
Wire length           not planned     +8,417 um (+1.0%)         +7,817 um (+0.9%)
Vias                  not planned     +12,080 (+1.6%)           +10,018 (+1.4%)
====================  ==============  ========================  ==========================

Cells added, removed, resized and moved and nets rerouted are the sign-off
command's frozen figures. The stage kept every goal of the plan: 586 cells
added against 640, none moved, 1,525 nets rerouted against 2,000. Against
run 19 it added 28 cells and rerouted 264 nets fewer, since the patched top's
new netlist gives a smaller cone. Four of the removed start cells are hold
buffers of the old cones. Wire length and vias are the ECO top's sign-off
figures against the base top's in the same run.

The frozen check's report reads as follows (``frozen`` in
``build/signoff/cranefly_ptw_eco1/report.json``).

.. code-block:: text

   frozen: PASS, 412 s
     PASS ports: 0 changes
     PASS pins: 0 changes
     PASS pin_order: 0 changes
     PASS outline: 0 changes
     PASS placement: 0 changes
     PASS clock_tree: 0 changes
     PASS listed: 0 frozen.except names that match no change
     note: placement: frozen.except allows 203 changes

The sign-off command's equivalence checks of the ECO netlist read as
follows, against the resynthesized netlist (equiv, 217 s) and against the
patched RTL (rtl, 268 s).

.. code-block:: text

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
   PASS outputs: 561 of 561 outputs proved equal to the RTL
   PASS registers: 20518 of 20518 registers' next states proved equal to the
       RTL
   note: compared only with scan_en = 0, scan_mode = 0

The equivalence tool proved the ECO's final netlist equal to the patched RTL
in this run's own check (``make equiv-eco1``): ``EQUIVALENT (exit 0) after
23 s``, against INCONCLUSIVE after 2,331 s in run 19 (R19-1).

5 Before and after
==================

The following table compares release 1.3 (run 19) with this run. The top's
figures are those of the ECO top.

====================================  ========================  ==============================
Figure                                Release 1.3, run 19       Run 21
====================================  ========================  ==============================
Setup and hold slack, partition       +74.4 ps, +12.9 ps        +74.4 ps, +12.9 ps
Setup and hold slack, ECO top         +67.5 ps, +12.1 ps        +59.8 ps, +11.3 ps
Flat timing, ECO top, setup and hold  +66.4 ps, +12.0 ps        +56.3 ps, +11.6 ps
Hold-fix buffers, top and partition   1,203, 356                1,351, 356
Placed cells, ECO top                 65,026                    62,932
Cell area, ECO top                    12,067 um2                11,983 um2
Wire length, ECO top                  843,868 um                840,847 um
Vias, ECO top                         749,278                   749,964
Power in the workload, TT             121.7 mW                  121.9 mW
Static drop, worst rail               0.90% (VSS)               0.90% (VSS)
SLVT share, top's own cells           5.2%                      4.5%
Clock insertion and skew              see Section 3             see Section 3
Stage margins, partition and top      +8.5 ps, -2.4 ps          +8.5 ps, -3.3 ps
Views' port slack, partition          +4.3, -2.2 ps             +4.3, -2.2 ps
Views' port slack, top                +6.4, -11.2 ps            +1.9, -7.7 ps
ECO cells added and nets rerouted     614, 1,789                586, 1,525
Sign-off verdicts                     three PASS                partition PASS, both tops FAIL
                                                                on one port buffer
====================================  ========================  ==============================

Run 19's stage margins are those of release 1.2's layouts, which release
1.3's ECO started from. The partition's figures equal run 19's in every row:
its layout is unchanged.


6 Worst paths
=============

``make measure-paths``, one of the run's records, times the worst setup and
hold path of each mode and corner of each configuration again from its
sign-off run and lists them with their limiting cause. The partition's
worst setup path at SS and hold path at FF are those of run 17's record, at
the same slacks.

``ptw_slice``:

==============  ===============================  =================================================  ========  ===========  ==========  ======================  =============  =======
Path            Startpoint                       Endpoint                                           Slack ps  Limit        Wire        Cells                   Clock-to-q ps  Skew ps
==============  ===============================  =================================================  ========  ===========  ==========  ======================  =============  =======
func SS setup   u_in.state[1][2]$_SDFFE_PP0P_    u_sched.g_walker[7].u_walker.dropped$_SDFFE_PP0P_  74.4      logic depth  1%, 6 ps    22, 854 ps              115            -6.5
func SS hold    scan_in[1]                       u_pipe.hit_pte[3]$_DFF_P_                          35.9      clock skew   11%, 9 ps   2, 74 ps, 1 hold 38 ps  0              +31.6
func TT setup   u_sched.fetch_walker[0]$_DFF_P_  fetch_walker[0]                                    217.0     logic depth  6%, 12 ps   2, 96 ps                84             -1.0
func TT hold    scan_in[1]                       u_pipe.hit_pte[3]$_DFF_P_                          21.9      clock skew   15%, 9 ps   2, 49 ps, 1 hold 27 ps  0              +22.4
func FF setup   u_in.slot_port[0]$_SDFF_PP0_     slot_port[0]                                       269.6     logic depth  13%, 19 ps  2, 71 ps                51             -0.8
func FF hold    scan_in[1]                       u_pipe.hit_pte[3]$_DFF_P_                          12.9      clock skew   20%, 9 ps   2, 34 ps, 1 hold 19 ps  0              +17.1
shift SS setup  u_in.state[1][2]$_SDFFE_PP0P_    u_sched.g_walker[7].u_walker.dropped$_SDFFE_PP0P_  8963.4    logic depth  1%, 6 ps    22, 854 ps              115            -6.5
shift SS hold   scan_in[1]                       u_pipe.hit_pte[3]$_DFF_P_                          35.9      clock skew   11%, 9 ps   2, 74 ps, 1 hold 38 ps  0              +31.6
shift TT setup  u_sched.fetch_walker[0]$_DFF_P_  fetch_walker[0]                                    9106.0    logic depth  6%, 12 ps   2, 96 ps                84             -1.0
shift TT hold   scan_in[1]                       u_pipe.hit_pte[3]$_DFF_P_                          21.9      clock skew   15%, 9 ps   2, 49 ps, 1 hold 27 ps  0              +22.4
shift FF setup  u_in.slot_port[0]$_SDFF_PP0_     slot_port[0]                                       9158.6    logic depth  13%, 19 ps  2, 71 ps                51             -0.8
shift FF hold   scan_in[1]                       u_pipe.hit_pte[3]$_DFF_P_                          12.9      clock skew   20%, 9 ps   2, 34 ps, 1 hold 19 ps  0              +17.1
==============  ===============================  =================================================  ========  ===========  ==========  ======================  =============  =======

``cranefly_ptw_eco1``:

==============  =============================================================  ==============================================================  ========  ===========  =========  ======================  =============  =======
Path            Startpoint                                                     Endpoint                                                        Slack ps  Limit        Wire       Cells                   Clock-to-q ps  Skew ps
==============  =============================================================  ==============================================================  ========  ===========  =========  ======================  =============  =======
func SS setup   req2_data[42]                                                  gen_req_port[2].u_req_port.arrive_q[2]$_SDFF_PP0_               59.8      clock skew   4%, 12 ps  8, 312 ps               0              -54.1
func SS hold    gen_req_port[0].u_req_port.head_valid_q[1]$_SDFFE_PP0P_        gen_req_port[0].u_req_port.listed_q[2]$_SDFFE_PP0P_             32.1      logic depth  1%, 0 ps   0, 0 ps                 49             +0.8
func TT setup   req2_data[42]                                                  gen_req_port[2].u_req_port.arrive_q[2]$_SDFF_PP0_               182.4     clock skew   5%, 12 ps  8, 214 ps               0              -43.1
func TT hold    axi_rid[0]                                                     u_axi_rd.capture_id_q[0]$_DFF_P_                                18.7      clock skew   4%, 2 ps   3, 55 ps, 2 hold 42 ps  0              +28.2
func FF setup   req2_data[38]                                                  gen_req_port[2].u_req_port.arrive_q[2]$_SDFF_PP0_               252.8     clock skew   7%, 12 ps  8, 159 ps               0              -34.3
func FF hold    gen_req_port[0].u_req_port.gen_entry[34].data_word[4]$_DFF_P_  gen_req_port[0].u_req_port.gen_entry[27].data_word[12]$_DFF_P_  11.3      clock skew   1%, 0 ps   0, 0 ps                 39             +14.6
shift SS setup  core_rst_n                                                     cfg_in_ready                                                    1356.4    logic depth  4%, 25 ps  13, 583 ps              0              -0.0
shift SS hold   gen_req_port[0].u_req_port.head_valid_q[1]$_SDFFE_PP0P_        gen_req_port[0].u_req_port.listed_q[2]$_SDFFE_PP0P_             32.1      logic depth  1%, 0 ps   0, 0 ps                 49             +0.8
shift TT setup  core_rst_n                                                     cfg_in_ready                                                    1557.0    logic depth  6%, 25 ps  13, 383 ps              0              +0.0
shift TT hold   axi_rid[0]                                                     u_axi_rd.capture_id_q[0]$_DFF_P_                                18.7      clock skew   4%, 2 ps   3, 55 ps, 2 hold 42 ps  0              +28.2
shift FF setup  core_rst_n                                                     cfg_in_ready                                                    1669.7    logic depth  9%, 26 ps  13, 271 ps              0              +0.0
shift FF hold   gen_req_port[0].u_req_port.gen_entry[34].data_word[4]$_DFF_P_  gen_req_port[0].u_req_port.gen_entry[27].data_word[12]$_DFF_P_  11.3      clock skew   1%, 0 ps   0, 0 ps                 39             +14.6
==============  =============================================================  ==============================================================  ========  ===========  =========  ======================  =============  =======

The top's setup limit is still a request port's input budget, now at
req2_data[42], and the hold limit a scan link between two request entries
and a capture of the AXI4 read ID in mode func at TT. ``make
measure-read-path`` timed the register read on the ECO top at +206.2 ps
setup at SS over all its paths (+293.4 ps from the counters, enables and
tracker) and +28.9 ps hold at FF (+46.1 ps), against the plan's +200 and
+40 ps; the all-paths hold figure starts at the context table, not at the
ECO's new terms. ``make measure-hold-buffers`` counted 1,355 hold buffers in
the base top and 356 in the partition.

7 Own checks
============

The run's own checks began at 17:45, after the ECO top's sign-off, one after
the other, and gave these lines.

.. code-block:: text

   pass scan-shift
   pass reset-x
   pass measure-flat-timing
   pass measure-level-slice
   pass measure-level-top
   FAIL measure-wire-rc (build/signoff/measure-wire-rc.log)
   pass measure-stages
   pass scan-shift-eco1
   pass reset-x-eco1
   pass measure-flat-timing-eco1
   pass measure-level-eco1
   pass equiv-eco1
   pass check-floorplan-bad
   pass gate-bad
   pass reset-x-bad
   pass scan-shift-bad
   pass measure-bad
   pass eco1-cone-bad
   pass power-map-workload-bad
   pass drop-map-bad
   FAIL equiv-eco1-bad (build/signoff/equiv-eco1-bad.log)
   pass eco1-bench-bad

Two own checks fail, as ``signoff/pending`` lists them; every other own check passes, every bad input among them but the
wrong ECO netlists.

``measure-wire-rc`` fails at 21.5%, as in every release run since release
1.0, on the same partition layout, and stands in ``signoff/pending``.
``equiv-eco1-bad`` fails as ``signoff/pending`` lists it (``equiv_eco1_bad``):

.. code-block:: text

   eqcheck cranefly_ptw: NOT-EQUIVALENT (exit 1) after 110 s: the designs differ at cfg_out_valid in frame 9
   eqcheck cranefly_ptw: NOT-EQUIVALENT (exit 1) after 107 s: the designs differ at axi_arvalid in frame 31
   eqcheck cranefly_ptw: INCONCLUSIVE (exit 2) after 900 s: no answer within the budget: the wall budget ran out

The first two wrong netlists are refuted. The third, the gate into reply
result bit 16 made its complement, gets no answer within the budget and
fails, and make stopped there, so the fourth (an ECO NAND made an AND) was
not judged in this run. From commit 08d1d2f each own check is made with -k,
so that every case runs. The flat timing of the ECO top gave +56.3 ps setup
at the slow corner and +11.6 ps hold at the fast corner in mode func, with
no negative slack in either mode; the SLVT share of the ECO top's own cells
is 4.5% (2.7% with the partitions).

On the repaired copy of Section 2 the ECO's own checks that need no sign-off
run gave the same results: ``equiv-eco1`` EQUIVALENT in 21 s,
``eco1-bench-bad``, ``scan-shift-eco1`` and ``reset-x-eco1`` pass, and
``equiv-eco1-bad`` refuted the first two netlists in 115 and 111 s and got
no answer on the third in 899 s.

8 Hand-off
==========

``make handoff`` wrote the top's views from the ECO's database of this run,
one corner a session, and copied the partition's, in 65 s. Three of the
four hand-off checks ran beside the base top's sign-off, at the lowest
priority for the system's memory killer, and gave these results.

.. code-block:: text

   handoff_pins ptw_slice: PASS, 355 pins of 355 ports
   handoff_pins cranefly_ptw: PASS, 1377 pins of 1377 ports
   handoff_model ptw_slice: PASS (slow typical fast)
   handoff_model cranefly_ptw: PASS (slow typical fast)
   handoff_sdc ptw_slice: PASS (func shift)
   handoff_sdc cranefly_ptw: PASS (func shift)

The views' port slack lies within the band at every group and corner: the
widest differences of the view from the routed block are +4.3 and -2.2 ps in
the partition, as in run 19, and +1.9 ps (cfg_out_data, output hold, slow) and
-7.7 ps (rsp*_ready, input hold, slow) at the ECO top, against +6.4 and
-11.2 ps in run 19. handoff-model took 1,137 s. The views' insertion, for a
rising clock at zero slew, is given in the following table in ps.

============  ==========  ==============  ==============  ==============
View          Clock       Slow            Typical         Fast
============  ==========  ==============  ==============  ==============
cranefly_ptw  core_clk    324.9 to 390.9  246.8 to 290.6  200.2 to 233.3
cranefly_ptw  fabric_clk  359.6 to 386.4  264.0 to 283.9  207.8 to 224.2
ptw_slice     core_clk    145.9 to 175.4  107.4 to 127.7  85.4 to 100.8
============  ==========  ==============  ==============  ==============

Release 1.3's top views read 341.1 to 398.0 ps for core_clk and 339.1 to
366.6 ps for fabric_clk at the slow corner. ``handoff-netlist``, which reads
the ECO top's sign-off run, was run after it and passed at both levels:
26,971 statements in the partition and 126,103 at the ECO top equal the
runs' export, and every file's SHA-256 matches.

9 Not run or not checked
========================

- A whole sign-off of the repaired tops. The fix of Section 2 was judged by
  the electrical, slack and frozen checks alone (``--only``), on a copy of
  this run's build; the release run of the repaired commit must give the
  verdicts.
- The Integration Notes, their Section 5 and the views keep release 1.3's
  figures, since release 1.3 stays the handed-off design. This run's views
  and their checks are in Section 8, and its clock figures in Section 3.
- ``runs/signoff.csv``: the run wrote the base top's figures into its own
  checkout with ``--record``; the committed file keeps run 19's figures.
- The fourth wrong ECO netlist (``nand_as_and``) was not judged, since make
  stopped at the third (Section 7).
- ``make measure-clocks`` and ``make measure-stages`` were also run from a
  second checkout of commit b918e99 that read this run's build and sign-off
  runs, before the run's own checks and records reached them; the run's own
  lines agree with them. ``handoff``,
  ``handoff-pins``, ``handoff-model`` and ``handoff-sdc`` ran beside the
  base top's sign-off, and ``handoff-netlist`` after the ECO top's, all in
  this run's checkout.
- The worst-path table of the base top is not repeated here; its figures
  are in the run's record folder only (``build/measure/worst_paths``).
