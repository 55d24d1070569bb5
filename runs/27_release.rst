=================================
Run 27: release 1.5's release run
=================================

1 Verdicts
==========

``make signoff SIGNOFF_FLAGS=--record`` was started at 17:37 from a clean
checkout of commit 443d149 beside the locked limits, with an empty build
folder behind a new link, at the default of four layout threads. It built the
partition and the base top, applied ECO 1's patch, resynthesized the patched
top, ran the ECO stage on the base top's routed database, and ran the
sign-off command on the three configurations one after the other:
``ptw_slice``, ``cranefly_ptw`` (the base top, the ECO's start) and
``cranefly_ptw_eco1`` (the ECO top, which release 1.5 hands off). The own
checks that read no top's sign-off run ran beside the two tops' sign-off
runs, and the rest and the run's records after them.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cranefly_ptw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cranefly_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

All three configurations give SIGNOFF PASS, the frozen check among the ECO
top's 30 passed checks, so release 1.5 is made by this run, and the ECO top
is the design that it hands off. With ``--record`` the run wrote its figures
into ``runs/signoff.csv``, which is committed with this record.

Commit 443d149 holds the two RTL mends of run 24, the partition's freeze
outline of run 25, the testbench's four new sequences, ECO 1's list of
removed cells from the held outline, and the records of runs 24 to 26. The
three final DEFs of this run are the same files, byte for byte, as those that
run 26 judged, so run 26's figures of the partition and the ECO top are this
run's too.

The partition's sign-off ended at 17:48, and the two tops were built by
17:55. The base top's sign-off took 136 minutes, to 20:11, and the ECO
top's 123, to 22:14; the own checks that read no top's sign-off run ran
beside them from 17:55 to 18:55. The own checks that follow the tops'
runs ran from 22:14 to 22:24, and the run's records after them to
22:42. The whole run took 305 minutes, and make ended with its error on
the two own checks that fail (Section 7).

2 The layouts
=============

The top's finish stage found no input port without its buffer:

.. code-block:: text

   finish: 0 input ports drive logic unbuffered; port buffer cell BUFx2_ASAP7_75t_R (428 ports)
   finish: utilization 51.5% without fill

The partition's core is the freeze outline's, 123.12 by 117.94 um, which
``flow/ptw_slice/settings.tcl`` holds, at 54.1% starting utilization, and its
die 127.44 by 122.256 um (15,580.3 um2). The top's die is 275.184 by
550.368 um (151,452.5 um2).

Pins are placed by the pin placer on the edges and layers of the
Cranefly-PTW Specification, Section 8.5, inside each group's region, from the
netlist's connections, and only the top's core_clk pin has a fixed place. The mends changed both
netlists, so the pins moved against release 1.4. A floorplan of release 1.4's
commit a7e5502, built again in this run's session in a checkout of its own,
has 121 of the top's 1,377 signal pins on the same place and layer as this
run's top, and its partition 23 of 355. A pin moved 8.1 um along its edge on
average at the top and 7.3 um in the partition, and at most 134.7 and
82.4 um. On the top, core_clk
stays at y = 275.20 um, and fabric_clk moves from y = 310.16 um on M6 to
317.29 um on M4. The partition's core_clk pin moves from y = 101.00 um to
97.55 um of its 122.256 um west edge, still inside its register band. Every
pin stays on its edge and layers: ``handoff-pins`` passes at both levels
(Section 8). The Cranefly-PTW Integration Notes, Section 2, give the new
spans.

3 Clock figures against the plan and the targets
================================================

The clock plan keeps the tree builder's trees at both levels (Cranefly-PTW
Specification, Section 9, and Cranefly-PTW Flow Library, Section 5). The
following table gives the targets of release 1.4's clock work with release
1.3's figures (run 19), release 1.4's (run 23) and this run's.

=====================================================  ==================  ====================  ==================  ==================
Figure                                                 Release 1.3, run    Target                Release 1.4, run    Run 27
                                                       19                                        23
=====================================================  ==================  ====================  ==================  ==================
Partition clock pin                                    y = 101.0 um of     the plan's place      y = 101.0 um        y = 97.55 um, the
                                                       122.26 um                                                     pin placer's place
                                                                                                                     in the register
                                                                                                                     band
core_clk mean arrival at the top's port registers, SS  394.1 ps            at most 343.8 ps,     360.8 ps            376.8 ps: missed
                                                                           and below 391.0 ps                        by 33.0 ps, below
                                                                                                                     391.0 ps
Skew over the top's own core_clk registers, SS         29.7 ps; derated    30 ps or less, with   45.5 ps; derated    27.6 ps; derated
                                                       84.1 ps             the derated figure    95.1 ps             81.5 ps: met
                                                                           beside it
fabric_clk delay cells at its root                     8                   fewer, or the plan's  8                   9, the plan's
                                                                           reason                                    reason
Setup and hold slack, partition                        +74.4 ps, +12.9 ps  not lower             +74.4 ps, +12.9 ps  +73.6 ps, +13.5
                                                                                                                     ps: setup missed
                                                                                                                     by 0.8 ps
Setup and hold slack, ECO top                          +67.5 ps, +12.1 ps  not lower             +48.0 ps, +11.3 ps  +53.6 ps, +11.3
                                                                                                                     ps: missed
Hold-fix buffers                                       top 1,203, each     not more              ECO top 1,351,      ECO top 1,302
                                                       partition 356                             each partition 356  (base top 1,302),
                                                                                                                     each partition
                                                                                                                     440: missed
Longest core_clk scan chain                            1,510 flops         unchanged             1,510 flops         1,511 flops
Stage margins, post-CTS against signed-off             +8.5 ps partition,  within 30 ps          +8.5 ps partition,  +20.7 ps partition,
                                                       -2.4 ps top                               +8.5 ps top         -8.6 ps top: met
Views' port slack against the routed block             partition +4.3,     at most 10 ps         partition +4.3,     partition +5.2,
                                                       -2.2 ps; top +6.4,  optimistic and 30 ps  -2.2 ps; top +1.9,  -2.8 ps; top
                                                       -11.2 ps            pessimistic           -7.7 ps             +4.6, -10.9 ps:
                                                                                                                     met
=====================================================  ==================  ====================  ==================  ==================

The figures are those of this run's partition and ECO top. The ECO top
keeps the base top's clock trees: the ECO stage adds no register and no clock
cell, and the frozen check finds no change of the clock tree. The scan chain
row is the ECO top's flush test, ``make scan-shift-eco1``, whose three
chains of the top's own flops hold 1,511 flops, one more than before. The
stage margins are ``make measure-stages``, and the views' port slack ``make
handoff-model`` on this run's views (Section 8).

The mends change no clock structure, and both levels are new layouts of the
mended netlists. The top's tree reaches the port registers 16.0 ps later at
the slow corner than release 1.4's, and spreads the top's own registers
17.9 ps less, so the skew target is met and the arrival target is missed by
more. The partition's pin, which the pin placer puts, stands 3.45 um lower
than in release 1.4, and its registers are reached 7.2 ps later at the slow
corner (191.2 against 184.0 ps over all registers). The partition needs 440
hold buffers, 359 of them on paths from its ports, against release 1.4's
356, and its setup slack is 0.8 ps lower. The ECO top needs 49 fewer hold
buffers than release 1.4's, 1,302, still more than release 1.3's 1,203. Run
20 found that the flow answers a change of its input with setup moves of
about 10 ps and hold-buffer counts that move by 150; these figures lie within
that spread. The misses stand in ``signoff/pending`` (``clock_targets``).

``make measure-clocks``, one of the run's records, read this run's sign-off
runs of the partition and the ECO top and gave the figures of the following
table, against release 1.4's. Arrivals are midway between early and late, in
ps, as minimum, mean and maximum.

==============================================================  ==========  ========================  ========================
Figure                                                          Corner      Run 23                    Run 27
==============================================================  ==========  ========================  ========================
Partition registers (3,419)                                     SS, TT, FF  176.6 / 184.0 / 191.7,    184.0 / 191.2 / 203.2,
                                                                            127.1 / 133.5 / 139.3,    132.1 / 138.2 / 148.1,
                                                                            99.1 / 105.0 / 110.5      102.6 / 108.1 / 116.9
Top's core_clk registers (19,514 and 19,551)                    SS          343.1 / 360.1 / 388.6     365.9 / 377.3 / 393.5
                                                                TT          259.9 / 271.1 / 289.4     269.6 / 280.0 / 293.5
                                                                FF          210.1 / 219.7 / 234.6     215.0 / 224.8 / 237.2
Top's partition pins (4)                                        SS          188.0 / 193.9 / 200.0     202.8 / 209.5 / 216.3
                                                                TT          143.7 / 150.6 / 158.1     151.8 / 159.6 / 167.7
                                                                FF          117.7 / 125.1 / 133.2     122.8 / 130.9 / 139.6
Top's fabric_clk registers (1,004)                              SS          368.4 / 376.5 / 385.3     387.3 / 394.3 / 402.9
                                                                TT          270.0 / 277.1 / 283.4     282.8 / 288.9 / 297.6
                                                                FF          212.1 / 218.8 / 223.9     221.3 / 227.2 / 236.0
Top's SRAM clock pins (2)                                       SS          397.2 / 397.2 / 397.2     409.3 / 409.8 / 410.4
                                                                TT          295.7 / 295.7 / 295.7     303.4 / 304.0 / 304.5
                                                                FF          237.5 / 237.5 / 237.5     242.9 / 243.5 / 244.1
Top's port registers' mean, core_clk                            SS, TT, FF  360.8, 273.4, 222.8       376.8, 280.5, 225.8
Top's port registers' mean, fabric_clk                          SS, TT, FF  373.3, 275.6, 218.2       393.2, 288.7, 227.4
Top's core_clk skew, plain and derated                          SS          45.5 and 95.1             27.6 and 81.5
                                                                TT          29.6 and 66.9             24.0 and 61.8
                                                                FF          24.5 and 53.6             22.2 and 52.0
Top's fabric_clk skew, plain and derated                        SS, TT, FF  16.9 and 65.6, 13.4 and   15.7 and 65.7, 14.8 and
                                                                            48.4, 11.7 and 38.8       51.0, 14.7 and 42.8
Partition's skew, plain and derated                             SS, TT, FF  15.0 and 46.1, 12.2 and   19.2 and 49.8, 16.0 and
                                                                            33.1, 11.4 and 27.2       37.4, 14.3 and 30.5
Top's core_clk tree: cells, of them clock gates; routed wire                2,747, 431; 85,978.7 um   2,677, 431; 85,995.2 um
Top's fabric_clk tree: cells, of them delay cells; routed wire              114, 8; 3,136.4 um        114, 9; 2,792.4 um
Partition's tree: cells, of them clock gates; routed wire                   332, 44; 11,803.9 um      320, 44; 12,337.9 um
Clock power in the workload, TT, top and partition                          4.193 mW of 121.910 mW;   3.923 mW of 121.622 mW;
                                                                            0.753 mW of 24.614 mW     0.706 mW of 24.566 mW
==============================================================  ==========  ========================  ========================

The port registers' means lie 0.5, 0.5 and 1.0 ps from the all-register
means at SS, TT and FF, which the port budgets count from (Cranefly-PTW
Specification, Section 9.5).


4 The ECO stage
===============

The stage ran on the base top's ``6_final.odb`` as built in this run. The
patch is release 1.4's with the mended acknowledgment counter
(``eco/eco1_ack_pending/eco1.patch``), and the stage is release 1.4's. The
list of removed start cells in ``signoff/cranefly_ptw_eco1.removed.toml`` was
written by ``make eco1-removed`` from the stage's record on the held outline
(commit 12c25f3). The following table gives the stage's figures against the
plan of the Cranefly-PTW Flow Library, Section 4.2, and release 1.4.

====================  =============  ==========================  ==========================
Figure                Plan           Run 23, release 1.4         Run 27
====================  =============  ==========================  ==========================
Cone cells            603            576                         627
Cells added           at most 640    586 (576 and 10 buffers)    638 (627 and 11 buffers)
Cells removed         209            203                         201
Cells resized         0              0                           0
Cells moved           0              0                           0
Nets rerouted         at most 2,000  1,525 (1,160 changed by     1,541 (1,254 changed by
                                     the stage)                  the stage)
Filler cells removed  not planned    1,951                       2,075
Routing violations    0              0                           0
Wire length           not planned    +7,817 um (+0.9%)           +8,268 um (+1.0%)
Vias                  not planned    +10,018 (+1.4%)             +10,076 (+1.4%)
====================  =============  ==========================  ==========================

Cells added, removed, resized and moved and nets rerouted are the sign-off
command's frozen figures; the filler count and the violations are the stage's
log, and wire length and vias the ECO top's sign-off figures against the base
top's in the same run. The stage kept every goal of the plan, with 638 cells
added against 640: the mended counter's cone is larger, and two cells are
left. The stage's log reads as follows.

.. code-block:: text

   eco: 627 cells added, 201 cells removed, 201 nets removed
   eco: 8 new inverters take the x4 drive
   eco: 11 buffers in front of new loads
   eco: 638 cells after repair
   eco: 2075 filler cells removed
   eco: largest move from a starting point 13.6 um
   eco: 1254 nets to route
   eco: 0 gcell edges over the reserve
   eco: 0 routing violations

The frozen check's report reads as follows (``frozen`` in
``build/signoff/cranefly_ptw_eco1/report.json``).

.. code-block:: text

   frozen: PASS, 387 s
     PASS ports: 0 changes
     PASS pins: 0 changes
     PASS pin_order: 0 changes
     PASS outline: 0 changes
     PASS placement: 0 changes
     PASS clock_tree: 0 changes
     PASS listed: 0 frozen.except names that match no change
     note: placement: frozen.except allows 201 changes

The sign-off command's equivalence checks of the ECO netlist read as
follows, against the resynthesized netlist (equiv) and against the patched
RTL (rtl).

.. code-block:: text

   equiv: PASS, 154 s
     PASS ports: the same port bits as the synthesised netlist
     PASS outputs: 561 of 561 outputs proved equal to the synthesised netlist
     PASS registers: 20555 of 20555 registers' next states proved equal to the synthesised netlist
     PASS clocks: 20555 of 20555 registers' clocks and edges proved equal to the synthesised netlist
     PASS resets: 20555 of 20555 registers' resets and sets proved equal to the synthesised netlist
     PASS macros: 986 of 986 macro inputs proved equal to the synthesised netlist
     note: compared only with scan_en = 0, scan_mode = 0
     note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
   rtl: PASS, 230 s
     PASS ports: the same port bits as the RTL
     PASS outputs: 561 of 561 outputs proved equal to the RTL
     PASS registers: 20555 of 20555 registers' next states proved equal to the RTL
     PASS clocks: 20555 of 20555 registers' clocks and edges proved equal to the RTL
     PASS resets: 20555 of 20555 registers' resets and sets proved equal to the RTL
     PASS macros: 986 of 986 macro inputs proved equal to the RTL
     note: compared only with scan_en = 0, scan_mode = 0
     note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more

The equivalence tool proved the ECO's final netlist equal to the patched RTL
in this run's own check ``make equiv-eco1``:

.. code-block:: text

   eqcheck cranefly_ptw: EQUIVALENT (exit 0) after 31 s

No ECO or metal change that release 1.4 needed became unneeded on the new
layouts: ECO 1 is carried onto the new base top, and the finish stage's port
buffer repair runs and finds no port to buffer. No script or patch is set
aside.

5 Before and after
==================

The following table compares release 1.5 with release 1.4 (run 23). The top's figures are those of the ECO top.

=============================================================  ==============================  ==============================
Figure                                                         Release 1.4, run 23             Release 1.5, run 27
=============================================================  ==============================  ==============================
Hit throughput and latency, workload run                       3.9688, 8 cycles                3.9688, 8 cycles
core_clk insertion at the top, all registers, SS, TT, FF       360.1, 271.1, 219.7 ps          377.3, 280.0, 224.8 ps
core_clk mean arrival at the top's port registers, SS, TT, FF  360.8, 273.4, 222.8 ps          376.8, 280.5, 225.8 ps
core_clk at the partition pins, SS, TT, FF                     193.9, 150.6, 125.1 ps          209.5, 159.6, 130.9 ps
fabric_clk insertion, SS, TT, FF                               376.5, 277.1, 218.8 ps          394.3, 288.9, 227.2 ps
Partition's insertion, SS, TT, FF                              184.0, 133.5, 105.0 ps          191.2, 138.2, 108.1 ps
Top's core_clk skew, SS, plain and derated                     45.5, 95.1 ps                   27.6, 81.5 ps
Clock tree cells, top core_clk and fabric_clk, partition       2,747, 114, 332                 2,677, 114, 320
Clock wire, top core_clk and fabric_clk, partition             85,978.7, 3,136.4, 11,803.9 um  85,995.2, 2,792.4, 12,337.9 um
Clock power, top and partition                                 4.193, 0.753 mW                 3.923, 0.706 mW
Setup and hold slack, partition                                +74.4, +12.9 ps                 +73.6, +13.5 ps
Cells synthesized and placed, partition                        11,419, 13,280                  11,590, 13,587
Wire length, partition                                         143,686 um                      148,107 um
Power in the workload and drop, partition                      24.614 mW; 0.19%, 0.22%         24.566 mW; 0.19%, 0.20%
Setup and hold slack, base top                                 +46.2, +11.3 ps                 +53.8, +11.3 ps
Setup and hold slack, ECO top                                  +48.0, +11.3 ps                 +53.6, +11.3 ps
Flat timing, ECO top, setup and hold                           +51.0, +11.6 ps                 +56.5, +11.5 ps
Hold-fix buffers, top and partition                            1,351, 356                      1,302, 440
Placed cells, ECO top                                          62,933                          65,190
Cell area, ECO top                                             11,983 um2                      12,144 um2
Wire length, ECO top                                           840,848 um                      842,419 um
Vias, ECO top                                                  749,968                         750,602
Power in the workload, TT                                      121.910 mW                      121.622 mW
Static drop, VDD and VSS                                       0.81%, 0.90%                    0.81%, 0.90%
SLVT share, partition and top's own cells                      0.6%, 4.5%                      4.4%, 4.1%
Stage margins, partition and top                               +8.5, +8.5 ps                   +20.7, -8.6 ps
Views' port slack, partition                                   +4.3, -2.2 ps                   +5.2, -2.8 ps
Views' port slack, top                                         +1.9, -7.7 ps                   +4.6, -10.9 ps
ECO cells added and nets rerouted                              586, 1,525                      638, 1,541
Signal pins on release 1.4's place and layer, top, partition   the reference                   121 of 1,377, 23 of 355
Sign-off verdicts                                              three PASS                      three PASS
=============================================================  ==============================  ==============================

The partition's setup slack is 0.8 ps lower and its hold slack 0.6 ps
higher, and it needs 84 more hold buffers. At the top, the ECO top's setup
slack is 5.6 ps higher than release 1.4's, whose worst path ran through the
finish stage's port buffer, which no port needs on this top. The clocks
arrive later at every level with no change of clock structure (Section 3).
The pipeline figures of the workload are those of release 1.4.

6 Worst paths
=============

``make measure-paths``, one of the run's records, times the worst setup and
hold path of each mode and corner of each configuration again from its
sign-off run and lists them with their limiting cause.

``ptw_slice``:

==============  =====================================  =====================================  ========  ===========  ==========  ==========  =============  =======
Path            Startpoint                             Endpoint                               Slack ps  Limit        Wire        Cells       Clock-to-q ps  Skew ps
==============  =====================================  =====================================  ========  ===========  ==========  ==========  =============  =======
func SS setup   u_in.state[4][2]$_SDFFE_PP0P_          u_in.state[12][1]$_SDFFE_PP0P_         73.6      logic depth  0%, 4 ps    20, 835 ps  119            -14.6
func SS hold    u_sd.vpn_full[31]$_DFF_P_              u_sd.vpn_full[24]$_DFF_P_              40.6      logic depth  0%, 0 ps    0, 0 ps     57             +0.0
func TT setup   u_out.out_port[0]$_DFF_P_              out_port[0]                            227.1     logic depth  11%, 20 ps  1, 58 ps    100            -5.8
func TT hold    u_sd.vpn_full[31]$_DFF_P_              u_sd.vpn_full[24]$_DFF_P_              23.7      logic depth  0%, 0 ps    0, 0 ps     39             -0.0
func FF setup   u_out.out_port[0]$_DFF_P_              out_port[0]                            279.6     logic depth  15%, 19 ps  1, 36 ps    71             -5.4
func FF hold    u_in.g_entry[1].entry_port[1]$_DFF_P_  u_in.g_entry[0].entry_port[0]$_DFF_P_  13.5      clock skew   0%, 0 ps    0, 0 ps     40             +12.8
shift SS setup  u_in.state[4][2]$_SDFFE_PP0P_          u_in.state[12][1]$_SDFFE_PP0P_         8962.6    logic depth  0%, 4 ps    20, 835 ps  119            -14.6
shift SS hold   u_sd.vpn_full[31]$_DFF_P_              u_sd.vpn_full[24]$_DFF_P_              40.6      logic depth  0%, 0 ps    0, 0 ps     57             +0.0
shift TT setup  u_out.out_port[0]$_DFF_P_              out_port[0]                            9116.1    logic depth  11%, 20 ps  1, 58 ps    100            -5.8
shift TT hold   u_sd.vpn_full[31]$_DFF_P_              u_sd.vpn_full[24]$_DFF_P_              23.7      logic depth  0%, 0 ps    0, 0 ps     39             -0.0
shift FF setup  u_out.out_port[0]$_DFF_P_              out_port[0]                            9168.6    logic depth  15%, 19 ps  1, 36 ps    71             -5.4
shift FF hold   u_in.g_entry[1].entry_port[1]$_DFF_P_  u_in.g_entry[0].entry_port[0]$_DFF_P_  13.5      clock skew   0%, 0 ps    0, 0 ps     40             +12.8
==============  =====================================  =====================================  ========  ===========  ==========  ==========  =============  =======

``cranefly_ptw_eco1``:

==============  ==============================================================  ==============================================================  ========  ===========  ==========  ========================  =============  =======
Path            Startpoint                                                      Endpoint                                                        Slack ps  Limit        Wire        Cells                     Clock-to-q ps  Skew ps
==============  ==============================================================  ==============================================================  ========  ===========  ==========  ========================  =============  =======
func SS setup   req0_data[30]                                                   gen_req_port[0].u_req_port.arrive_q[0]$_SDFF_PP0_               53.6      clock skew   1%, 3 ps    9, 320 ps                 0              -59.4
func SS hold    gen_req_port[2].u_req_port.listed_q[1]$_SDFFE_PP0P_             gen_req_port[2].u_req_port.head_valid_q[1]$_SDFFE_PP0P_         29.0      logic depth  0%, 0 ps    0, 0 ps                   45             +0.2
func TT setup   req1_data[46]                                                   gen_req_port[1].u_req_port.arrive_q[2]$_SDFF_PP0_               186.1     clock skew   2%, 4 ps    10, 219 ps, 1 hold 17 ps  0              -44.4
func TT hold    gen_req_port[2].u_req_port.listed_q[1]$_SDFFE_PP0P_             gen_req_port[2].u_req_port.head_valid_q[1]$_SDFFE_PP0P_         16.6      logic depth  0%, 0 ps    0, 0 ps                   32             +0.1
func FF setup   req2_data[32]                                                   gen_req_port[2].u_req_port.arrive_q[2]$_SDFF_PP0_               254.9     clock skew   4%, 7 ps    10, 161 ps, 1 hold 13 ps  0              -33.3
func FF hold    gen_req_port[3].u_req_port.gen_entry[38].data_word[20]$_DFF_P_  gen_req_port[3].u_req_port.gen_entry[43].data_word[20]$_DFF_P_  11.3      clock skew   0%, 0 ps    0, 0 ps                   36             +11.4
shift SS setup  core_rst_n                                                      cfg_in_ready                                                    1313.6    logic depth  4%, 28 ps   13, 622 ps                0              -0.0
shift SS hold   gen_req_port[2].u_req_port.listed_q[1]$_SDFFE_PP0P_             gen_req_port[2].u_req_port.head_valid_q[1]$_SDFFE_PP0P_         29.0      logic depth  0%, 0 ps    0, 0 ps                   45             +0.2
shift TT setup  core_rst_n                                                      req0_ready                                                      1528.1    logic depth  9%, 41 ps   12, 395 ps                0              +0.0
shift TT hold   gen_req_port[2].u_req_port.listed_q[1]$_SDFFE_PP0P_             gen_req_port[2].u_req_port.head_valid_q[1]$_SDFFE_PP0P_         16.6      logic depth  0%, 0 ps    0, 0 ps                   32             +0.1
shift FF setup  core_rst_n                                                      req0_ready                                                      1642.6    logic depth  13%, 41 ps  12, 281 ps                0              +0.0
shift FF hold   gen_req_port[3].u_req_port.gen_entry[38].data_word[20]$_DFF_P_  gen_req_port[3].u_req_port.gen_entry[43].data_word[20]$_DFF_P_  11.3      clock skew   0%, 0 ps    0, 0 ps                   36             +11.4
==============  ==============================================================  ==============================================================  ========  ===========  ==========  ========================  =============  =======

In the partition the worst setup path of mode func at the slow corner runs
between two entry state registers of the input stage through 20 cells, and
the worst hold paths are register-to-register links without cells. At the
ECO top the worst setup path of mode func is a request data input to the
arrival register of its request port at every corner, limited by clock skew
(-59.4 ps at SS), as release 1.4's was through the port buffer that no port
needs on this top. The worst hold paths run between registers inside the
request ports. Mode shift's worst setup paths run from core_rst_n with more
than 1,300 ps of slack.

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
``measure-wire-rc``, ``equiv-eco1-bad``. ``measure-wire-rc`` reads 21.6%, as
in run 26 on the same partition layout (21.5% on release 1.4's).
``equiv-eco1`` proved the ECO top EQUIVALENT in 31 s. ``equiv-eco1-bad``
judged all four wrong ECO netlists, since each own check is made with -k: the
complemented driver of cfg_out_valid NOT-EQUIVALENT after 268 s; the swapped
R ready and AR valid inputs NOT-EQUIVALENT after 193 s; the complemented gate
into reply result bit 16 INCONCLUSIVE after 895 s; and the ECO NAND made an
AND INCONCLUSIVE after 900 s, both for want of an answer within the budget
(``equiv_eco1_bad``). ``eco1-bench-bad`` passes: both of the ECO's
strengthened checks fail on both mutants. The partition uses 4.4% SLVT cells
and the ECO top's own cells 4.1%, 4.3% with the partitions.

The flat timing of the ECO top, with the partitions' netlists and parasitics
in place, gave +56.5 ps setup at the slow corner and +11.5 ps hold at the
fast corner in mode func, with no negative slack in either mode; that of the
base top +56.7 and +11.5 ps. The stage margins are +20.7 ps in the partition
and -8.6 ps at the top (clock-tree stage with its written margin of +25 ps
against sign-off's slack), within 30 ps.

The records all wrote their figures. ``measure-read-path`` timed the register
read on the ECO top at +175.5 ps setup at SS over all its paths (+254.8 ps
from the counters, enables and tracker) and +42.1 ps hold at FF (+56.1 ps).
``measure-hold-buffers`` counted 1,302 hold buffers in the base top and 440
in the partition; the ECO top's final DEF holds 1,302 as well, since the ECO
stage removed none. ``power-map-workload`` drew the ECO top's map within 0.5%
of sign-off's power (+0.000% at both levels), and ``drop-map`` 0.81% VDD and
0.90% VSS, with the worst node outside the partitions at the context table's
SRAM bank 0 (0.535% and 0.513%).

8 Hand-off
==========

``make handoff`` wrote both levels' views from this run's databases, the
top's from the ECO's, one corner a session, in 129 s. Three of the four
hand-off checks ran beside the base top's sign-off, at the lowest priority
for the system's memory killer, and ``handoff-netlist``, which reads the ECO
top's sign-off run, after it. They gave these results.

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
widest differences of the view from the routed block are +5.2 ps (scan_out,
output hold, slow) and -2.8 ps (core_rst_n, input hold, slow) in the
partition, and +4.6 ps (axi_arid, output hold, slow) and -10.9 ps
(cfg_out_ready, input setup, slow) at the ECO top, against +4.3 and -2.2 ps
and +1.9 and -7.7 ps in run 23. The widest single port at the top reads
-16.5 ps (axi_rdata[14], input hold, slow). handoff-model took 1,762 s, and
handoff-sdc compared 2,763 figures a mode at the top and 719 in the
partition, none different. The views' insertion, for a rising clock at zero
slew, is given in the following table in ps.

============  ==========  ==============  ==============  ==============
View          Clock       Slow            Typical         Fast
============  ==========  ==============  ==============  ==============
cranefly_ptw  core_clk    347.3 to 400.9  257.0 to 296.9  206.5 to 238.0
cranefly_ptw  fabric_clk  354.3 to 378.4  261.6 to 282.0  206.7 to 225.3
ptw_slice     core_clk    150.5 to 181.5  110.6 to 132.2  87.8 to 106.0
============  ==========  ==============  ==============  ==============

The top view's fabric_clk range lies below the fabric_clk registers'
measured arrivals (Section 3): the port registers' mean, 393.2 ps at SS,
is 14.8 ps above the view's maximum at zero slew, where run 23's lay inside
its range. The port arcs of the view agree with the routed block within the
band, so ``handoff-model`` passes; the cause of the difference was not
found in this run, and the README lists it.

The pins moved against release 1.4 (Section 2). ``handoff-pins`` judges each
pin's edge and layers and the partition's west edge, not a pin's place
against an earlier release, so it passes.

9 Not run or not checked
========================

- The worst-path table of the base top is not repeated here; its figures
  are in the run's record folder only (``build/measure/worst_paths``).
- ``handoff``, ``handoff-pins``, ``handoff-model`` and ``handoff-sdc`` ran
  beside the base top's sign-off, and ``handoff-netlist`` after the ECO
  top's, in this run's checkout; they are not part of ``make signoff``.
- The pictures (``make picture-slice`` with PICTURE_RESOLUTION=0.32, ``make
  picture-top``, ``make picture-eco1`` and ``make picture-eco1-cells``)
  were drawn in this run's checkout beside the base top's sign-off.
- The floorplan of release 1.4's commit a7e5502 that Section 2 compares the
  pins with was built in a checkout of its own beside the base top's
  sign-off (the partition to its final layout, the top to its floorplan);
  release 1.4's own release run left no layout on this machine.
- The clock figures of Section 3 were first read in run 26's checkout on the
  same layouts, beside this run, and then by this run's own ``make
  measure-clocks``; the partition's and the ECO top's figures of the two
  readings are equal.
- The cause of the top view's low fabric_clk insertion (Section 8) was not
  found.
