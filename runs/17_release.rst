==================================================
Run 17: release 1.2, both levels signed off
==================================================

1 Verdicts
==========

Both levels were rebuilt from a clean checkout of commit 348e90b beside the
locked limits, with ``make signoff SIGNOFF_FLAGS=--record`` at the default of
four layout threads. The build folder was a link to a new, empty folder, and
every level's sign-off folder is now removed before its run, so the run went
through in one call. The whole run took 147 minutes, of which the top's
sign-off took 131. Other jobs shared the machine for the first hour, so the
times are longer than run 15's (14 and 97 minutes).

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
   SIGNOFF PASS cranefly_ptw: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record

The own scripts and records gave these lines.

.. code-block:: text

   pass scan-shift
   pass reset-x
   pass measure-flat-timing
   pass measure-level-slice
   pass measure-level-top
   FAIL measure-wire-rc
   pass measure-stages
   written measure-paths
   written power-map-workload
   written drop-map

The wire RC correlation misses its target at 21.5%, so ``make signoff`` ends
with a failure and the design is not signed off in full. The miss stands in
``signoff/pending``. The sign-off command wrote the same figures to
``runs/signoff.csv`` as run 15, to the last digit, because no input of the
layouts changed. The top's layout picture is byte for byte run 15's.

The left-over folder that stopped run 15 was tried once before the run. A
folder with a file that the sign-off command had not written stopped it at
once (``SIGNOFF ERROR: ... holds files that signoff did not write; give
another --out``). With such a file planted in ``build/signoff/ptw_slice``,
``make signoff-slice SIGNOFF_FLAGS="--only slack"`` removed the folder and
passed (36 of 36 items, setup +74.4 ps).

2 Figures
=========

The sign-off figures are given in the following table beside those of
run 15.

=================================  =================  =================  =================  =================
Figure                             ptw_slice, run 15  ptw_slice, run 17  top, run 15        top, run 17
=================================  =================  =================  =================  =================
Setup slack, SS                    +74.4 ps           +74.4 ps           +67.6 ps           +67.6 ps
Hold slack, worst corner           +12.9 ps           +12.9 ps           +12.1 ps           +12.1 ps
Static drop, worst rail            0.22%              0.22%              0.90%              0.90%
Power in the workload              24.61 mW           24.61 mW           121.7 mW           121.7 mW
Placed cells                       13,280             13,280             64,621             64,621
Hold-fix buffers                   356                356                1,203              1,203
Cell area                          2,316 um2          2,316 um2          12,029 um2         12,029 um2
Wire length                        143,686 um         143,686 um         835,451 um         835,451 um
Vias                               169,143            169,143            737,198            737,198
=================================  =================  =================  =================  =================

Run 15 recorded no via count. Its vias are those of its layout built again
from commit 7fd8d48 in run 16, and the counter that gave them gives the
sign-off command's figure on run 17.

The project's checks on the same layouts gave these results.

==================================  ===========================================
Check                               Result
==================================  ===========================================
Scan shift, every chain             pass, 24 top chains and the partition's
Reset X                             pass at both levels
Flat timing, top with four copies   pass, no negative slack in modes func and
                                    shift at the slow and fast corners
SLVT share                          0.6% partition, 5.3% top's own, 3.1% in all
Stage margins                       pass at both levels
Wire RC                             FAIL: 21.5% against 10%
Hand-off views                      pins, model, netlist and SDC pass at both
                                    levels, and each bad input is rejected
==================================  ===========================================

The hand-off checks are ``make handoff-checks`` and ``make
handoff-checks-bad``. The views' port slack lies within the band at every group and
corner. The widest offsets of the view from the routed block are +1.5 ps
(optimistic) and -2.2 ps in the partition and +3.2 ps and -14.7 ps at the
top, against +11.8 ps and -13.5 ps, and +13.2 ps and -38.1 ps, before the
check was corrected (Cranefly-PTW Integration Notes, Section 12.3).

3 Worst paths
=============

``make measure-paths`` times the worst setup and hold path of each mode and
corner again and lists them with their limiting cause. Every path, timed
again, read sign-off's slack to 0.1 ps. The following table is the partition's,
as the target wrote it, with the synthesis suffixes of register names left
out.

==============  ===============================  =================================================  ========  ===========  ==========  ======================  =============  =======
Path            Startpoint                       Endpoint                                           Slack ps  Limit        Wire        Cells                   Clock-to-q ps  Skew ps
==============  ===============================  =================================================  ========  ===========  ==========  ======================  =============  =======
func SS setup   u_in.state[1][2]                 u_sched.g_walker[7].u_walker.dropped               74.4      logic depth  1%, 6 ps    22, 854 ps              115            -6.5
func SS hold    scan_in[1]                       u_pipe.hit_pte[3]                                  35.9      clock skew   11%, 9 ps   2, 74 ps, 1 hold 38 ps  0              +31.6
func TT setup   u_sched.fetch_walker[0]          fetch_walker[0]                                    217.0     logic depth  6%, 12 ps   2, 96 ps                84             -1.0
func TT hold    scan_in[1]                       u_pipe.hit_pte[3]                                  21.9      clock skew   15%, 9 ps   2, 49 ps, 1 hold 27 ps  0              +22.4
func FF setup   u_in.slot_port[0]                slot_port[0]                                       269.6     logic depth  13%, 19 ps  2, 71 ps                51             -0.8
func FF hold    scan_in[1]                       u_pipe.hit_pte[3]                                  12.9      clock skew   20%, 9 ps   2, 34 ps, 1 hold 19 ps  0              +17.1
shift SS setup  u_in.state[1][2]                 u_sched.g_walker[7].u_walker.dropped               8963.4    logic depth  1%, 6 ps    22, 854 ps              115            -6.5
shift SS hold   scan_in[1]                       u_pipe.hit_pte[3]                                  35.9      clock skew   11%, 9 ps   2, 74 ps, 1 hold 38 ps  0              +31.6
shift TT setup  u_sched.fetch_walker[0]          fetch_walker[0]                                    9106.0    logic depth  6%, 12 ps   2, 96 ps                84             -1.0
shift TT hold   scan_in[1]                       u_pipe.hit_pte[3]                                  21.9      clock skew   15%, 9 ps   2, 49 ps, 1 hold 27 ps  0              +22.4
shift FF setup  u_in.slot_port[0]                slot_port[0]                                       9158.6    logic depth  13%, 19 ps  2, 71 ps                51             -0.8
shift FF hold   scan_in[1]                       u_pipe.hit_pte[3]                                  12.9      clock skew   20%, 9 ps   2, 34 ps, 1 hold 19 ps  0              +17.1
==============  ===============================  =================================================  ========  ===========  ==========  ======================  =============  =======

The following table is the top's.

==============  ==============================================================  ==============================================================  ========  ===========  ==========  ==========  =============  =======
Path            Startpoint                                                      Endpoint                                                        Slack ps  Limit        Wire        Cells       Clock-to-q ps  Skew ps
==============  ==============================================================  ==============================================================  ========  ===========  ==========  ==========  =============  =======
func SS setup   req0_data[29]                                                   gen_req_port[0].u_req_port.arrive_q[1]                          67.6      clock skew   4%, 14 ps   9, 300 ps   0              -51.4
func SS hold    gen_req_port[3].u_req_port.listed_q[2]                          gen_req_port[3].u_req_port.head_valid_q[2]                      30.7      logic depth  0%, 0 ps    0, 0 ps     47             +0.1
func TT setup   req1_data[28]                                                   gen_req_port[1].u_req_port.arrive_q[0]                          186.7     clock skew   6%, 13 ps   9, 210 ps   0              -41.8
func TT hold    gen_req_port[3].u_req_port.listed_q[2]                          gen_req_port[3].u_req_port.head_valid_q[2]                      18.2      logic depth  0%, 0 ps    0, 0 ps     33             +0.2
func FF setup   req1_data[28]                                                   gen_req_port[1].u_req_port.arrive_q[0]                          250.1     clock skew   7%, 13 ps   9, 160 ps   0              -33.9
func FF hold    gen_req_port[1].u_req_port.gen_entry[43].data_word[59]          gen_req_port[1].u_req_port.gen_entry[21].data_word[59]          12.1      clock skew   0%, 0 ps    0, 0 ps     36             +10.0
shift SS setup  core_rst_n                                                      cfg_in_ready                                                    1277.6    logic depth  6%, 40 ps   15, 642 ps  0              +0.0
shift SS hold   gen_req_port[3].u_req_port.listed_q[2]                          gen_req_port[3].u_req_port.head_valid_q[2]                      30.7      logic depth  0%, 0 ps    0, 0 ps     47             +0.1
shift TT setup  core_rst_n                                                      cfg_in_ready                                                    1497.9    logic depth  9%, 40 ps   15, 424 ps  0              -0.0
shift TT hold   gen_req_port[3].u_req_port.listed_q[2]                          gen_req_port[3].u_req_port.head_valid_q[2]                      18.2      logic depth  0%, 0 ps    0, 0 ps     33             +0.2
shift FF setup  core_rst_n                                                      cfg_in_ready                                                    1624.1    logic depth  12%, 40 ps  15, 299 ps  0              -0.0
shift FF hold   gen_req_port[1].u_req_port.gen_entry[43].data_word[59]          gen_req_port[1].u_req_port.gen_entry[21].data_word[59]          12.1      clock skew   0%, 0 ps    0, 0 ps     36             +10.0
==============  ==============================================================  ==============================================================  ========  ===========  ==========  ==========  =============  =======

Mode shift runs at 100 MHz, so its setup slack is large, and its hold paths
are those of mode func. The partition's setup limit is logic depth from the
request queue's state into a walker, and its hold limit is the scan input of
the hit register. The top's worst setup path is a request port's input
budget, and its worst hold path a scan link between two request entries.

The following lines are excerpts of sign-off's own timing reports for the
worst func path of each level, setup at SS and hold at FF (the whole reports
are ``LEVEL_excerpts.txt`` beside the tables).

.. code-block:: text

   ptw_slice, timing/func/SS/setup.rpt
   Startpoint: u_in.state[1][2]$_SDFFE_PP0P_
   Endpoint: u_sched.g_walker[7].u_walker.dropped$_SDFFE_PP0P_
                                       1.1702   data arrival time
                             -0.0330   1.2504   clock uncertainty
                              0.0154   1.2658   clock reconvergence pessimism
                             -0.0212   1.2446   library setup time
                                       0.0744   slack (MET)

   ptw_slice, timing/func/FF/hold.rpt
   Startpoint: scan_in[1] (input port clocked by core_clk)
   Endpoint: u_pipe.hit_pte[3]$_DFF_P_
                                       0.1418   data arrival time
                              0.0068   0.1289   library hold time
                                       0.0129   slack (MET)

   cranefly_ptw, timing/func/SS/setup.rpt
   Startpoint: req0_data[29] (input port clocked by core_clk)
   Endpoint: gen_req_port[0].u_req_port.arrive_q[1]$_SDFF_PP0_
                              0.6000   1.0183 v input external delay
                                       1.3346   data arrival time
                             -0.0427   1.4022   library setup time
                                       0.0676   slack (MET)

   cranefly_ptw, timing/func/FF/hold.rpt
   Startpoint: gen_req_port[1].u_req_port.gen_entry[43].data_word[59]$_DFF_P_
   Endpoint: gen_req_port[1].u_req_port.gen_entry[21].data_word[59]$_DFF_P_
                                       0.2543   data arrival time
                             -0.0222   0.2364   clock reconvergence pessimism
                              0.0058   0.2422   library hold time
                                       0.0121   slack (MET)

4 Hold-fix buffers
==================

``make measure-hold-buffers`` was run on the release layouts of both
levels. The following table gives the buffers by the class of the path that
each one serves.

==================================================  =========  =====
Class                                               Partition  Top
==================================================  =========  =====
Scan links                                          11         66
Functional, one clock                               40         235
Functional, across core_clk and fabric_clk          \-         66
Port or partition pin                               305        836
All                                                 356        1,203
==================================================  =========  =====

With the chains along the tree, the scan links need few buffers, and most of
the rest serve ports and the partition pins, where the budgets set hold.

5 Not run or not checked
========================

- The flat timing, the stage margins and the hand-off check still time on
  the layout tool, whose timer differs from sign-off's in two ways that
  run 16 found for the worst-path record. They were not checked for these
  differences.
- The wire RC figure is that of the release layout. No layout of another
  placement was built to judge the layer-choice trials of run 16 on.
