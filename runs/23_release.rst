=================================================================================
Run 23: release 1.4's release run
=================================================================================

1 Verdicts
==========

``make signoff SIGNOFF_FLAGS=--record`` was started at 00:47 from a clean
checkout of commit a7e5502 beside the locked limits, with an empty build
folder behind a new link, at the default of four layout threads. It built the
partition and the base top, applied ECO 1's patch, resynthesized the patched
top, ran the ECO stage on the base top's routed database, and ran the
sign-off command on the three configurations one after the other:
``ptw_slice``, ``cranefly_ptw`` (release 1.4's base top, the ECO's start) and
``cranefly_ptw_eco1`` (the ECO top, which release 1.4 hands off). The own
checks that read no top's sign-off run ran beside the two tops' sign-off
runs, and the rest and the run's records after them.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cranefly_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cranefly_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

All three configurations give SIGNOFF PASS, the ECO top's frozen check among
its 30 passed checks, so release 1.4 is made by this run, and the ECO top is
the design that it hands off. With ``--record`` the run wrote its figures into
``runs/signoff.csv``, which is committed with this record.

Commit a7e5502 differs from run 22's commit, 47d037f, in the name of the
port buffer that the top's finish stage adds (commit b60c6be) and in the
records of run 22. The finish stage gave these lines.

.. code-block:: text

   finish: 1 input ports drive logic unbuffered; port buffer cell BUFx2_ASAP7_75t_R (425 ports)
   finish: req2_data[40] buffered in front of _64533_/B
   finish: 1 port buffers added, 2 nets to route
   finish: 0 routing violations after the port buffers
   finish: utilization 51.4% without fill

The partition's sign-off ended at 00:54 and the two tops were built by 01:03.
The base top's sign-off took 135 minutes, to 03:18, and the ECO top's 126, to
05:24; the own checks that read no top's sign-off run ran beside them from
01:03 to 01:50. The own checks that follow the tops' runs ran from 05:24 to
05:34, and the run's records after them to 05:53. The whole run took 306
minutes, and make ended with its error on the two own checks that fail
(Section 7).

2 The port buffer
=================

The finish stage buffered req2_data[40] alone, as in runs 21 and 22, and named
the buffer ``req2_data_40__port_buffer20876`` and its net
``req2_data_40__port_buffer``, both without the port's brackets. The
parasitics check, which failed on both tops in run 22, now passes on both,
with every net of the top extracted:

.. code-block:: text

   cranefly_ptw parasitics: PASS, 4066 s
     pass SS: 0 of 63913 loaded nets have no or partial parasitics (unrouted or
          open?)
     pass TT: 0 of 63913 loaded nets have no or partial parasitics (unrouted or
          open?)
     pass FF: 0 of 63913 loaded nets have no or partial parasitics (unrouted or
          open?)
   cranefly_ptw_eco1 parasitics: PASS, 2666 s
     pass SS: 0 of 64296 loaded nets have no or partial parasitics (unrouted or
          open?)
     pass TT: 0 of 64296 loaded nets have no or partial parasitics (unrouted or
          open?)
     pass FF: 0 of 64296 loaded nets have no or partial parasitics (unrouted or
          open?)

The sign-off slack of the base top is +46.2 ps setup and +11.3 ps hold, and of
the ECO top +48.0 ps and +11.3 ps, where run 22 gave +55.1 and +56.9 ps on the
same layouts without the port's parasitics; the +46.2 and +48.0 ps of run 22's
trial on a copy with the plain name stand.

3 Clock figures against the plan and the targets
================================================

The clock plan (Cranefly-PTW Specification, Section 9, and Cranefly-PTW Flow
Library, Section 5) keeps the tree builder's trees at both levels, since none
of the scripted structures of run 20 lost nothing. The following table gives
the targets of release 1.4's clock work with release 1.3's figures (run 19)
and this run's.

=====================================================  ==================  ====================  ================  ==================
Figure                                                 Release 1.3         Target                Run 23            Result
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
Setup and hold slack, ECO top                          +67.5 ps, +12.1 ps  not lower             +48.0 ps, +11.3   missed
                                                                                                 ps
Hold-fix buffers                                       top 1,203, each     not more              ECO top 1,351     missed at the top
                                                       partition 356                             (base top
                                                                                                 1,355), each
                                                                                                 partition 356
Longest core_clk scan chain                            1,510 flops         unchanged             1,510 flops       met
Stage margins, post-CTS against signed-off             +8.5 ps partition,  within 30 ps          +8.5 ps           met
                                                       -2.4 ps top                               partition, +8.5
                                                                                                 ps top
Views' port slack against the routed block             partition +4.3,     at most 10 ps         partition +4.3,   met
                                                       -2.2 ps; top +6.4,  optimistic and 30 ps  -2.2 ps; top
                                                       -11.2 ps            pessimistic           +1.9, -7.7 ps
=====================================================  ==================  ====================  ================  ==================

The figures are those of this run's partition and ECO top, as run 19's are
of its ECO top. The ECO top keeps the base top's clock trees: the ECO stage
adds no register and no clock cell, and the frozen check finds no change of
the clock tree. The scan chain row is the ECO top's flush test, this run's
own check ``make scan-shift-eco1``. The stage margins are this run's own
check ``make measure-stages``: the clock-tree stage's slack with its written
margin of +25 ps predicts sign-off within 8.5 ps in the
partition and 8.5 ps at the top. The views' port slack is
``make handoff-model`` on this run's views (Section 8).

Two targets of the clock work are missed, as in runs 21 and 22: the arrival at
the port registers misses the plan's first bound by 17.0 ps, and the skew
misses 30 ps. Two figures that must not get worse are worse: the ECO top's
slack and its hold buffers. The slack and hold-buffer losses come with the
pointer bound's netlist (run 20, Section 5) and with the port buffer repair,
which costs the port's path 11.8 ps of setup (run 22, Section 2), not with a
change of clock structure, of which there is none. Release 1.4's rule keeps
the best structure that loses nothing, which is the builder's tree; the three
trunk attempts of run 20 and this limit are recorded in the Cranefly-PTW Flow
Library, Section 5.4, and the misses stand in ``signoff/pending``
(``clock_targets``).

``make measure-clocks``, one of the run's records, read this run's sign-off
runs of the partition and the ECO top and gave the figures of the following
table, against run 19's (Cranefly-PTW Runs, run 20, Section 2). Arrivals
are midway between early and late, in ps, as minimum, mean and maximum.

==============================================================  ==========  ========================  ========================
Figure                                                          Corner      Run 19                    Run 23
==============================================================  ==========  ========================  ========================
Partition registers (3,419)                                     SS, TT, FF  176.6 / 184.0 / 191.7,    176.6 / 184.0 / 191.7,
                                                                            127.1 / 133.5 / 139.3,    127.1 / 133.5 / 139.3,
                                                                            99.1 / 105.0 / 110.5      99.1 / 105.0 / 110.5
Top's core_clk registers (19,514)                               SS          376.4 / 391.1 / 406.1     343.1 / 360.1 / 388.6
                                                                TT          278.1 / 291.2 / 304.1     259.9 / 271.1 / 289.4
                                                                FF          221.7 / 234.0 / 245.4     210.1 / 219.7 / 234.6
Top's partition pins (4)                                        SS          204.7 / 216.1 / 226.2     188.0 / 193.9 / 200.0
                                                                TT          155.9 / 165.8 / 174.4     143.7 / 150.6 / 158.1
                                                                FF          127.7 / 136.9 / 144.5     117.7 / 125.1 / 133.2
Top's fabric_clk registers (1,004)                              SS          375.0 / 384.8 / 392.8     368.4 / 376.5 / 385.3
                                                                TT          272.6 / 280.5 / 287.3     270.0 / 277.1 / 283.4
                                                                FF          212.1 / 219.4 / 225.8     212.1 / 218.8 / 223.9
Top's SRAM clock pins (2)                                       SS          not listed                397.2 / 397.2 / 397.2
                                                                TT          not listed                295.7 / 295.7 / 295.7
                                                                FF          not listed                237.5 / 237.5 / 237.5
Top's port registers' mean, core_clk                            SS, TT, FF  394.1, 293.3, 235.9       360.8, 273.4, 222.8
Top's port registers' mean, fabric_clk                          SS, TT, FF  378.1, 275.7, 215.5       373.3, 275.6, 218.2
Top's core_clk skew, plain and derated                          SS          29.7 and 84.1             45.5 and 95.1
                                                                TT          25.9 and 64.7             29.6 and 66.9
                                                                FF          23.7 and 53.8             24.5 and 53.6
Top's fabric_clk skew, plain and derated                        SS, TT, FF  not listed                16.9 and 65.6, 13.4 and
                                                                                                      48.4, 11.7 and 38.8
Partition's skew, plain and derated                             SS, TT, FF  not listed                15.0 and 46.1, 12.2 and
                                                                                                      33.1, 11.4 and 27.2
Top's core_clk tree: cells, of them clock gates; routed wire                2,526, 431; 85,067.4 um   2,747, 431; 85,978.7 um
Top's fabric_clk tree: cells, of them delay cells; routed wire              133, 8; 3,465.1 um        114, 8; 3,136.4 um
Partition's tree: cells, of them clock gates; routed wire                   332, 44; 11,803.9 um      332, 44; 11,803.9 um
Clock power in the workload, TT, top and partition                          3.941 mW of 121.657 mW;   4.193 mW of 121.910 mW;
                                                                            0.753 mW of 24.614 mW     0.753 mW of 24.614 mW
==============================================================  ==========  ========================  ========================

Against run 22's ECO top, whose layout differs from this run's only in the
port buffer's name, the clock figures equal the sign-off command's own figures
of run 22 to the 0.1 ps (mean core_clk arrival 360.1, 271.1 and 219.7 ps and
fabric_clk arrival 376.5, 277.1 and 218.8 ps at SS, TT and FF), and the
measured figures equal run 21's record. The port registers' means lie 0.7, 2.3
and 3.1 ps from the all-register means at SS, TT and FF, which the port
budgets count from (Cranefly-PTW Specification, Section 9.5). The partition's
figures equal run 19's.

4 The ECO stage
===============

The stage ran on the base top's ``6_final.odb`` as built in this run, with
its one port buffer. The patch and the stage are those of release 1.3; the
new base needed no change of either. The list of removed start cells in
``signoff/cranefly_ptw_eco1.removed.toml`` is the one that
``scripts/eco_removed.py`` wrote from the stage's record in run 20 on the
same cones. The following table gives the stage's figures against the plan
of the Cranefly-PTW Flow Library, Section 4.2, and run 19.

====================  =============  ========================  ==========================
Figure                Plan           Run 19                    Run 23
====================  =============  ========================  ==========================
Cone cells            603            603                       576
Cells added           at most 640    614 (603 and 11 buffers)  586 (576 and 10 buffers)
Cells removed         209            209                       203
Cells resized         0              0                         0
Cells moved           0              0                         0
Nets rerouted         at most 2,000  1,789 (1,182 changed by   1,525 (1,160 changed by
                                     the stage)                the stage)
Filler cells removed  not planned    2,024                     1,951
Routing violations    0              0                         0
Wire length           not planned    +8,417 um (+1.0%)         +7,817 um (+0.9%)
Vias                  not planned    +12,080 (+1.6%)           +10,018 (+1.4%)
====================  =============  ========================  ==========================

Cells added, removed, resized and moved and nets rerouted are the sign-off
command's frozen figures; the filler count and the violations are the stage's
log, and wire length and vias the ECO top's sign-off figures against the base
top's in the same run. The stage kept every goal of the plan: 586 cells added
against 640, none moved, 1,525 nets rerouted against 2,000.

The stage's log reads as follows.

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

The frozen check's report reads as follows (``frozen`` in
``build/signoff/cranefly_ptw_eco1/report.json``).

.. code-block:: text

   frozen: PASS, 569 s
     PASS ports: 0 changes
     PASS pins: 0 changes
     PASS pin_order: 0 changes
     PASS outline: 0 changes
     PASS placement: 0 changes
     PASS clock_tree: 0 changes
     PASS listed: 0 frozen.except names that match no change
     note: placement: frozen.except allows 203 changes

The sign-off command's equivalence checks of the ECO netlist read as
follows, against the resynthesized netlist (equiv) and against the patched
RTL (rtl).

.. code-block:: text

   equiv: PASS, 225 s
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
   rtl: PASS, 284 s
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

The equivalence tool proved the ECO's final netlist equal to the patched RTL
in this run's own check ``make equiv-eco1`` (R19-1):

.. code-block:: text

   cranefly_ptw: EQUIVALENT (exit 0) after 26 s

5 Before and after
==================

The following table compares release 1.3 (run 19) with this run. The top's
figures are those of the ECO top.

=============================================================  ========================  ==============================
Figure                                                         Release 1.3, run 19       Release 1.4, run 23
=============================================================  ========================  ==============================
core_clk insertion at the top, all registers, SS, TT, FF       391.1, 291.2, 234.0 ps    360.1, 271.1, 219.7 ps
core_clk mean arrival at the top's port registers, SS, TT, FF  394.1, 293.3, 235.9 ps    360.8, 273.4, 222.8 ps
core_clk at the partition pins, SS, TT, FF                     216.1, 165.8, 136.9 ps    193.9, 150.6, 125.1 ps
fabric_clk insertion, SS, TT, FF                               384.8, 280.5, 219.4 ps    376.5, 277.1, 218.8 ps
Partition's insertion, SS, TT, FF                              184.0, 133.5, 105.0 ps    184.0, 133.5, 105.0 ps
Top's core_clk skew, SS, plain and derated                     29.7, 84.1 ps             45.5, 95.1 ps
Clock tree cells, top core_clk and fabric_clk, partition       2,526, 133, 332           2,747, 114, 332
Clock wire, top core_clk and fabric_clk, partition             85,067.4, 3,465.1,        85,978.7, 3,136.4, 11,803.9 um
                                                               11,803.9 um
Clock power, top and partition                                 3.941, 0.753 mW           4.193, 0.753 mW
Setup and hold slack, partition                                +74.4, +12.9 ps           +74.4, +12.9 ps
Setup and hold slack, ECO top                                  +67.5, +12.1 ps           +48.0, +11.3 ps
Flat timing, ECO top, setup and hold                           +66.4, +12.0 ps           +51.0 ps, +11.6 ps
Hold-fix buffers, top and partition                            1,203, 356                1,351, 356
Placed cells, ECO top                                          65,026                    62,933
Cell area, ECO top                                             12,067 um2                11,983 um2
Wire length, ECO top                                           843,868 um                840,848 um
Vias, ECO top                                                  749,278                   749,968
Power in the workload, TT                                      121.657 mW                121.910 mW
Static drop, VDD and VSS                                       0.81%, 0.90%              0.81%, 0.90%
SLVT share, top's own cells                                    5.2%                      4.5%
Stage margins, partition and top                               +8.5, -2.4 ps             +8.5, +8.5 ps
Views' port slack, partition                                   +4.3, -2.2 ps             +4.3 ps, -2.2 ps
Views' port slack, top                                         +6.4, -11.2 ps            +1.9 ps, -7.7 ps
ECO cells added and nets rerouted                              614, 1,789                586, 1,525
Sign-off verdicts                                              three PASS                partition PASS, base top PASS,
                                                                                         ECO top PASS
=============================================================  ========================  ==============================

The partition's figures equal run 19's in every row: its layout is unchanged.
At the top the clock figures come with the pointer bound's netlist and no
change of clock structure: the port registers are reached 33.3 ps sooner at SS
and the skew is 15.8 ps wider. Setup slack is 19.5 ps lower, on the port
buffer's path (Section 2), hold slack 0.8 ps lower, and the top needs 148 more
hold buffers. Placed cells and wire length are lower by the smaller cones of
the new netlist, and vias are 690 more.

6 Worst paths
=============

``make measure-paths``, one of the run's records, times the worst setup and
hold path of each mode and corner of each configuration again from its
sign-off run and lists them with their limiting cause.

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
func SS setup   req2_data[40]                                                  gen_req_port[2].u_req_port.arrive_q[2]$_SDFF_PP0_               48.0      clock skew   2%, 8 ps   8, 308 ps               0              -54.1
func SS hold    gen_req_port[0].u_req_port.head_valid_q[1]$_SDFFE_PP0P_        gen_req_port[0].u_req_port.listed_q[2]$_SDFFE_PP0P_             32.1      logic depth  1%, 0 ps   0, 0 ps                 49             +0.8
func TT setup   req2_data[40]                                                  gen_req_port[2].u_req_port.arrive_q[2]$_SDFF_PP0_               174.3     clock skew   3%, 8 ps   8, 212 ps               0              -43.1
func TT hold    axi_rid[0]                                                     u_axi_rd.capture_id_q[0]$_DFF_P_                                18.7      clock skew   4%, 2 ps   3, 55 ps, 2 hold 42 ps  0              +28.2
func FF setup   req2_data[40]                                                  gen_req_port[2].u_req_port.arrive_q[2]$_SDFF_PP0_               248.3     clock skew   4%, 8 ps   8, 155 ps               0              -34.3
func FF hold    gen_req_port[0].u_req_port.gen_entry[34].data_word[4]$_DFF_P_  gen_req_port[0].u_req_port.gen_entry[27].data_word[12]$_DFF_P_  11.3      clock skew   1%, 0 ps   0, 0 ps                 39             +14.6
shift SS setup  core_rst_n                                                     cfg_in_ready                                                    1356.4    logic depth  4%, 25 ps  13, 583 ps              0              -0.0
shift SS hold   gen_req_port[0].u_req_port.head_valid_q[1]$_SDFFE_PP0P_        gen_req_port[0].u_req_port.listed_q[2]$_SDFFE_PP0P_             32.1      logic depth  1%, 0 ps   0, 0 ps                 49             +0.8
shift TT setup  core_rst_n                                                     cfg_in_ready                                                    1557.0    logic depth  6%, 25 ps  13, 383 ps              0              +0.0
shift TT hold   axi_rid[0]                                                     u_axi_rd.capture_id_q[0]$_DFF_P_                                18.7      clock skew   4%, 2 ps   3, 55 ps, 2 hold 42 ps  0              +28.2
shift FF setup  core_rst_n                                                     cfg_in_ready                                                    1669.7    logic depth  9%, 26 ps  13, 271 ps              0              +0.0
shift FF hold   gen_req_port[0].u_req_port.gen_entry[34].data_word[4]$_DFF_P_  gen_req_port[0].u_req_port.gen_entry[27].data_word[12]$_DFF_P_  11.3      clock skew   1%, 0 ps   0, 0 ps                 39             +14.6
==============  =============================================================  ==============================================================  ========  ===========  =========  ======================  =============  =======

At the ECO top the worst setup path of mode func is the port path from
req2_data[40] to the arrival register of request port 2 at every corner,
through the finish stage's port buffer, and the table names clock skew as its
limit (-54.1 ps at SS). The worst hold paths run between registers inside the
request ports and from one AXI input, limited by logic depth or clock skew.
Mode shift's worst setup paths run from core_rst_n with more than 1,300 ps of
slack.

7 Own checks
============

The own checks gave these lines, the early group's first.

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
   pass power-map-workload-bad
   pass drop-map-bad

The own checks fail only as ``signoff/pending`` lists them:
``measure-wire-rc``, ``equiv-eco1-bad``. ``measure-wire-rc`` reads 21.5%, as
in every release run since release 1.0, on the same partition layout.
``equiv-eco1`` proved the ECO top EQUIVALENT in 26 s (R19-1).
``equiv-eco1-bad`` judged all four wrong ECO netlists, since each own check is
made with -k: the two outside the ECO's cone are refuted in 142 and 140 s, and
the two inside it get no answer within 900 s (828 and 895 s) and fail
(``equiv_eco1_bad``, R19-2). ``eco1-bench-bad`` passes: both of the ECO's
strengthened checks fail on both mutants (R19-3). The bad inputs of the
workload power map and the drop map, which failed in run 22 for want of the
ECO top's power figures, pass.

The flat timing of the ECO top, with the partitions' netlists and parasitics
in place, gave +51.0 ps setup at the slow corner and +11.6 ps hold at the fast
corner in mode func, with no negative slack in either mode. The stage margins
are +8.5 ps in the partition and +8.5 ps at the top (clock-tree stage with its
written margin of +25 ps against sign-off's slack).

The records all wrote their figures. ``measure-read-path`` timed the register
read on the ECO top at +206.2 ps setup at SS over all its paths (+293.4 ps
from the counters, enables and tracker) and +28.9 ps hold at FF (+46.1 ps).
``measure-hold-buffers`` counted 1,355 hold buffers in the base top and 356 in
the partition; the ECO top's final DEF holds 1,351. ``power-map-workload``
drew the ECO top's map within 0.5% of sign-off's power (+0.000% at both
levels), and ``drop-map`` 0.81%
VDD and 0.90% VSS (R19-4, both on the ECO top).

The four wrong netlists gave these results: the complemented driver of
cfg_out_valid NOT-EQUIVALENT after 142 s; the swapped R ready and AR valid
inputs NOT-EQUIVALENT after 140 s; the complemented gate into reply result bit
16 INCONCLUSIVE after 828 s; and the ECO NAND made an AND INCONCLUSIVE after
895 s, both for want of an answer within the budget.

8 Hand-off
==========

``make handoff`` wrote the top's views from the ECO's database of this run,
one corner a session, and copied the partition's, in 83 s. Three of the four
hand-off checks ran beside the base top's sign-off, at the lowest priority for
the system's memory killer, and ``handoff-netlist``, which reads the ECO top's
sign-off run, after it. They gave these results.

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
partition, and +1.9 ps (cfg_out_last, output hold, slow) and -7.7 ps
(rsp*_ready, input hold, slow) at the ECO top, against +4.3 and -2.2 ps and
+6.4 and -11.2 ps in run 19. handoff-model took 1,455 s, and handoff-sdc
compared 2,763 figures a mode at the top and 719 in the partition, none
different. The views' insertion, for a rising clock at zero slew, is given in
the following table in ps.

============  ==========  ==============  ==============  ==============
View          Clock       Slow            Typical         Fast
============  ==========  ==============  ==============  ==============
cranefly_ptw  core_clk    324.9 to 390.9  246.8 to 290.6  200.2 to 233.3
cranefly_ptw  fabric_clk  359.6 to 386.4  264.0 to 283.9  207.8 to 224.2
ptw_slice     core_clk    145.9 to 175.4  107.4 to 127.7  85.4 to 100.8
============  ==========  ==============  ==============  ==============

9 Not run or not checked
========================

- The worst-path table of the base top is not repeated here; its figures
  are in the run's record folder only (``build/measure/worst_paths``).
- ``handoff``, ``handoff-pins``, ``handoff-model`` and ``handoff-sdc`` ran
  beside the base top's sign-off, and ``handoff-netlist`` after the ECO
  top's, in this run's checkout; they are not part of ``make signoff``.
- The pictures (``make picture-top``, ``make picture-eco1`` and ``make
  picture-eco1-cells``) were drawn in this run's checkout beside the base
  top's sign-off.
- This record does not compare the worst-path tables with run 19's.
