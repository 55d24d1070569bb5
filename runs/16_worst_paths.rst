================================================
Run 16: worst paths timed as sign-off times them
================================================

1 Cause
=======

``make measure-paths`` of release 1.1 (run 15) stopped on its consistency
check at the partition's worst setup path of mode func at SS, which it timed
at +68.6 ps against sign-off's +74.4 ps. The partition's sign-off was run
again for this record on the b0 build of commit 7fd8d48 (``signoff run
signoff/ptw_slice.toml``, SIGNOFF PASS, 6 minutes). Its figures equal run
15's (setup +74.4 ps, hold +12.9 ps, 11,419 cells, 143,690 um of wire), so
the flow is deterministic, and the record stopped on the same path at the
same +68.6 ps.

The two reports of the path were compared line by line. Clock latency at
launch (194.3 ps) and capture (172.4 ps), the reconvergence credit (+15.4 ps),
the uncertainty, the derates and every wire delay were equal. The record's
timing lost 5.8 ps in two places. The layout tool charged 5.1 ps more on the
A1 to Y arc of ``_19459_`` (AO221x1), whose A1 and A2 pins are both on net
``_11379_``, because it times gate inputs that carry one signal as switching
together. The slower edge then reached the D pin with 19.8 ps of slew against
18.2 ps, for 0.5 ps more setup time.

.. code-block:: text

   sign-off   1.0200 -> 1.0728 ^ _19459_/Y (AO221x1)  library setup time -0.0212  slack 0.0744
   record     1.0200 -> 1.0779 ^ _19459_/Y (AO221x1)  library setup time -0.0217  slack 0.0686
              Inputs that switch together: delay 0.0049, slew 0.0007

With the tool told to time such inputs one by one, the path read +74.3 ps.
The record was then widened to every mode and corner, and two further
differences showed. At TT and FF the partition's worst setup paths end at
output ports, whose budget counts from the clock arrival at the reference
pin that the port-budget helper chooses. The layout tool takes that pin's
early arrival with the reconvergence credit (122.7 ps and +5.2 ps at TT),
and sign-off's timer takes the late arrival (144.0 ps), so the record read
these paths 16.1 ps (TT) and 12.1 ps (FF) short. No option of the layout tool
changes that. In OpenROAD's timer, which times like sign-off's, the kit's
clock-gate Liberty lost the gated clock of the scan path into
``u_pipe.hit_pte[3]`` in mode shift ("No paths found"). Sign-off reads
edited copies of those views, kept in the run folder's ``liberty/``.

2 Fix
=====

``make measure-paths`` now times the listed paths on OpenROAD's timer, with
the run's netlist, parasitics of the corner and the run's Liberty copies where
it keeps one, and the project's own constraints. It lists the worst setup and
hold path of modes func and shift at SS, TT and FF (12 paths a level), runs
the three corners of a mode side by side, and writes sign-off's own report
lines of each path beside the tables (``LEVEL_excerpts.txt``). The capture
latency of an output path is now the reference pin's arrival; before, the
clock uncertainty was counted into it. The consistency check keeps its
tolerance of 5 ps, and ``make measure-paths-bad`` still fails on its cut-off
report. A session that can't read its inputs fails the target.

The following table gives the largest difference between the record and
sign-off over the listed paths.

================  ==================================  =====================================
Level             Before (func SS setup and FF hold)  After (12 paths)
================  ==================================  =====================================
ptw_slice         -5.8 ps, record stopped             0.0 ps on every path
cranefly_ptw      not run                             0.0 ps on every path
================  ==================================  =====================================

One level's record takes 45 s for the partition and 3 minutes 35 s for the
top, with three single-thread sessions at a time.

3 Worst paths
=============

The partition's paths from its sign-off run of this record are given in the
following table. Wire is the share and delay of interconnect in the data
path, and cells the count and delay after the launch register.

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

The partition's worst setup path at SS is 22 cells of logic from the request
queue's state to a walker's drop flag, with 1% of its delay in wires. At TT
and FF the worst setup paths leave through output ports, and the worst hold
path at every corner is the scan input into ``u_pipe.hit_pte[3]`` through
one hold buffer. Mode shift times the same paths as func, its setup against
the 10 ns shift period.

The top's paths from ``signoff run signoff/cranefly_ptw.toml --only slack``
(SIGNOFF PARTIAL, slack passed, 30 minutes; setup +67.6 ps and hold +12.1 ps,
equal to run 15) are given in the following table.

==============  ==============================================================  ==============================================================  ========  ===========  ==========  ==========  =============  =======
Path            Startpoint                                                      Endpoint                                                        Slack ps  Limit        Wire        Cells       Clock-to-q ps  Skew ps
==============  ==============================================================  ==============================================================  ========  ===========  ==========  ==========  =============  =======
func SS setup   req0_data[29]                                                   gen_req_port[0].u_req_port.arrive_q[1]$_SDFF_PP0_               67.6      clock skew   4%, 14 ps   9, 300 ps   0              -51.4
func SS hold    gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_             gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_         30.7      logic depth  0%, 0 ps    0, 0 ps     47             +0.1
func TT setup   req1_data[28]                                                   gen_req_port[1].u_req_port.arrive_q[0]$_SDFF_PP0_               186.7     clock skew   6%, 13 ps   9, 210 ps   0              -41.8
func TT hold    gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_             gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_         18.2      logic depth  0%, 0 ps    0, 0 ps     33             +0.2
func FF setup   req1_data[28]                                                   gen_req_port[1].u_req_port.arrive_q[0]$_SDFF_PP0_               250.1     clock skew   7%, 13 ps   9, 160 ps   0              -33.9
func FF hold    gen_req_port[1].u_req_port.gen_entry[43].data_word[59]$_DFF_P_  gen_req_port[1].u_req_port.gen_entry[21].data_word[59]$_DFF_P_  12.1      clock skew   0%, 0 ps    0, 0 ps     36             +10.0
shift SS setup  core_rst_n                                                      cfg_in_ready                                                    1277.6    logic depth  6%, 40 ps   15, 642 ps  0              +0.0
shift SS hold   gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_             gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_         30.7      logic depth  0%, 0 ps    0, 0 ps     47             +0.1
shift TT setup  core_rst_n                                                      cfg_in_ready                                                    1497.9    logic depth  9%, 40 ps   15, 424 ps  0              -0.0
shift TT hold   gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_             gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_         18.2      logic depth  0%, 0 ps    0, 0 ps     33             +0.2
shift FF setup  core_rst_n                                                      cfg_in_ready                                                    1624.1    logic depth  12%, 40 ps  15, 299 ps  0              -0.0
shift FF hold   gen_req_port[1].u_req_port.gen_entry[43].data_word[59]$_DFF_P_  gen_req_port[1].u_req_port.gen_entry[21].data_word[59]$_DFF_P_  12.1      clock skew   0%, 0 ps    0, 0 ps     36             +10.0
==============  ==============================================================  ==============================================================  ========  ===========  ==========  ==========  =============  =======

The top's worst setup paths in mode func run from request data ports to the
request ports' arrival registers, whose clock comes 34 to 51 ps before the
mean arrival that the budget counts from. The worst hold paths are shift
links between registers of one request port. In mode shift the worst setup
path runs from ``core_rst_n`` to ``cfg_in_ready``.

4 Not run or not checked
========================

- The top's sign-off was run for its timing only (``--only slack``); the
  release's whole top run is not repeated here.
- The joint switching of inputs and the reference-pin arrival also concern
  the other measurements that time on the layout tool (flat timing, stage
  margins, hold buffers and the hand-off views' port slack); they were not
  compared with sign-off here.

5 Report excerpts
=================

The lines below are sign-off's own, as ``make measure-paths`` copies them:
the ends of each path, its clock edges and register pins, and the sums.
The partition's are given first.

.. code-block:: text

   func SS setup, from timing/func/SS/setup.rpt:1
   Startpoint: u_in.state[1][2]$_SDFFE_PP0P_
   Endpoint: u_sched.g_walker[7].u_walker.dropped$_SDFFE_PP0P_
   Path Group: core_clk
   Path Type: max
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0285    0.0012    0.1943 ^ u_in.state[1][2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
        7    4.3163    0.0805    0.1154    0.3097 ^ u_in.state[1][2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0182    0.0000    1.1702 v u_sched.g_walker[7].u_walker.dropped$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1702   data arrival time
                                 1.1110    1.1110   clock core_clk (rise edge)
                       0.0257    0.0008    1.2834 ^ u_sched.g_walker[7].u_walker.dropped$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0330    1.2504   clock uncertainty
                                 0.0154    1.2658   clock reconvergence pessimism
                                -0.0212    1.2446   library setup time
                                           1.2446   data required time
                                           0.0744   slack (MET)

   func SS hold, from timing/func/SS/hold.rpt:1
   Startpoint: scan_in[1] (input port clocked by core_clk)
   Endpoint: u_pipe.hit_pte[3]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.1692 v input external delay
        1    0.8802    0.0100    0.0022    0.1714 v scan_in[1] (in)
                       0.0116    0.0000    0.2546 v u_pipe.hit_pte[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.2546   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0191    0.0005    0.2008 ^ u_pipe.hit_pte[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.2088   clock uncertainty
                                 0.0000    0.2088   clock reconvergence pessimism
                                 0.0098    0.2187   library hold time
                                           0.2187   data required time
                                           0.0359   slack (MET)

   func TT setup, from timing/func/TT/setup.rpt:1
   Startpoint: u_sched.fetch_walker[0]$_DFF_P_
   Endpoint: fetch_walker[0] (output port clocked by core_clk)
   Path Group: core_clk
   Path Type: max
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0186    0.0024    0.1450 ^ u_sched.fetch_walker[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    6.4043    0.0696    0.0844    0.2294 ^ u_sched.fetch_walker[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0564    0.0031    0.3380 v fetch_walker[0] (out)
                                           0.3380   data arrival time
                                 1.1110    1.1110   clock core_clk (rise edge)
                                -0.0330    1.2220   clock uncertainty
                                 0.0000    1.2220   clock reconvergence pessimism
                                -0.6670    0.5550   output external delay
                                           0.5550   data required time
                                           0.2170   slack (MET)

   func TT hold, from timing/func/TT/hold.rpt:1
   Startpoint: scan_in[1] (input port clocked by core_clk)
   Endpoint: u_pipe.hit_pte[3]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.1231 v input external delay
        1    0.9265    0.0068    0.0017    0.1248 v scan_in[1] (in)
                       0.0078    0.0000    0.1831 v u_pipe.hit_pte[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.1831   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0133    0.0006    0.1455 ^ u_pipe.hit_pte[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1535   clock uncertainty
                                 0.0000    0.1535   clock reconvergence pessimism
                                 0.0076    0.1612   library hold time
                                           0.1612   data required time
                                           0.0219   slack (MET)

   func FF setup, from timing/func/FF/setup.rpt:1
   Startpoint: u_in.slot_port[0]$_SDFF_PP0_
   Endpoint: slot_port[0] (output port clocked by core_clk)
   Path Group: core_clk
   Path Type: max
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0163    0.0013    0.1137 ^ u_in.slot_port[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
        2    3.7517    0.0305    0.0506    0.1643 v u_in.slot_port[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
                       0.0675    0.0025    0.2543 ^ slot_port[0] (out)
                                           0.2543   data arrival time
                                 1.1110    1.1110   clock core_clk (rise edge)
                                -0.0330    1.1909   clock uncertainty
                                 0.0000    1.1909   clock reconvergence pessimism
                                -0.6670    0.5239   output external delay
                                           0.5239   data required time
                                           0.2696   slack (MET)

   func FF hold, from timing/func/FF/hold.rpt:1
   Startpoint: scan_in[1] (input port clocked by core_clk)
   Endpoint: u_pipe.hit_pte[3]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0970 v input external delay
        1    0.9961    0.0053    0.0014    0.0984 v scan_in[1] (in)
                       0.0060    0.0000    0.1418 v u_pipe.hit_pte[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.1418   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0104    0.0006    0.1141 ^ u_pipe.hit_pte[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1221   clock uncertainty
                                 0.0000    0.1221   clock reconvergence pessimism
                                 0.0068    0.1289   library hold time
                                           0.1289   data required time
                                           0.0129   slack (MET)

   shift SS setup, from timing/shift/SS/setup.rpt:1
   Startpoint: u_in.state[1][2]$_SDFFE_PP0P_
   Endpoint: u_sched.g_walker[7].u_walker.dropped$_SDFFE_PP0P_
   Path Group: core_clk
   Path Type: max
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0285    0.0012    0.1943 ^ u_in.state[1][2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
        7    4.3163    0.0805    0.1154    0.3097 ^ u_in.state[1][2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0182    0.0000    1.1702 v u_sched.g_walker[7].u_walker.dropped$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                           1.1702   data arrival time
                                10.0000   10.0000   clock core_clk (rise edge)
                       0.0257    0.0008   10.1724 ^ u_sched.g_walker[7].u_walker.dropped$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0330   10.1394   clock uncertainty
                                 0.0154   10.1548   clock reconvergence pessimism
                                -0.0212   10.1336   library setup time
                                          10.1336   data required time
                                           8.9634   slack (MET)

   shift SS hold, from timing/shift/SS/hold.rpt:1
   Startpoint: scan_in[1] (input port clocked by core_clk)
   Endpoint: u_pipe.hit_pte[3]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.1692 v input external delay
        1    0.8802    0.0100    0.0022    0.1714 v scan_in[1] (in)
                       0.0116    0.0000    0.2546 v u_pipe.hit_pte[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.2546   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0191    0.0005    0.2008 ^ u_pipe.hit_pte[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.2088   clock uncertainty
                                 0.0000    0.2088   clock reconvergence pessimism
                                 0.0098    0.2187   library hold time
                                           0.2187   data required time
                                           0.0359   slack (MET)

   shift TT setup, from timing/shift/TT/setup.rpt:1
   Startpoint: u_sched.fetch_walker[0]$_DFF_P_
   Endpoint: fetch_walker[0] (output port clocked by core_clk)
   Path Group: core_clk
   Path Type: max
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0186    0.0024    0.1450 ^ u_sched.fetch_walker[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    6.4043    0.0696    0.0844    0.2294 ^ u_sched.fetch_walker[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0564    0.0031    0.3380 v fetch_walker[0] (out)
                                           0.3380   data arrival time
                                10.0000   10.0000   clock core_clk (rise edge)
                                -0.0330   10.1110   clock uncertainty
                                 0.0000   10.1110   clock reconvergence pessimism
                                -0.6670    9.4440   output external delay
                                           9.4440   data required time
                                           9.1060   slack (MET)

   shift TT hold, from timing/shift/TT/hold.rpt:1
   Startpoint: scan_in[1] (input port clocked by core_clk)
   Endpoint: u_pipe.hit_pte[3]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.1231 v input external delay
        1    0.9265    0.0068    0.0017    0.1248 v scan_in[1] (in)
                       0.0078    0.0000    0.1831 v u_pipe.hit_pte[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.1831   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0133    0.0006    0.1455 ^ u_pipe.hit_pte[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1535   clock uncertainty
                                 0.0000    0.1535   clock reconvergence pessimism
                                 0.0076    0.1612   library hold time
                                           0.1612   data required time
                                           0.0219   slack (MET)

   shift FF setup, from timing/shift/FF/setup.rpt:1
   Startpoint: u_in.slot_port[0]$_SDFF_PP0_
   Endpoint: slot_port[0] (output port clocked by core_clk)
   Path Group: core_clk
   Path Type: max
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0163    0.0013    0.1137 ^ u_in.slot_port[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
        2    3.7517    0.0305    0.0506    0.1643 v u_in.slot_port[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
                       0.0675    0.0025    0.2543 ^ slot_port[0] (out)
                                           0.2543   data arrival time
                                10.0000   10.0000   clock core_clk (rise edge)
                                -0.0330   10.0799   clock uncertainty
                                 0.0000   10.0799   clock reconvergence pessimism
                                -0.6670    9.4129   output external delay
                                           9.4129   data required time
                                           9.1586   slack (MET)

   shift FF hold, from timing/shift/FF/hold.rpt:1
   Startpoint: scan_in[1] (input port clocked by core_clk)
   Endpoint: u_pipe.hit_pte[3]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0970 v input external delay
        1    0.9961    0.0053    0.0014    0.0984 v scan_in[1] (in)
                       0.0060    0.0000    0.1418 v u_pipe.hit_pte[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.1418   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0104    0.0006    0.1141 ^ u_pipe.hit_pte[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1221   clock uncertainty
                                 0.0000    0.1221   clock reconvergence pessimism
                                 0.0068    0.1289   library hold time
                                           0.1289   data required time
                                           0.0129   slack (MET)

The top's follow.

.. code-block:: text

   func SS setup, from timing/func/SS/setup.rpt:225
   Startpoint: req0_data[29] (input port clocked by core_clk)
   Endpoint: gen_req_port[0].u_req_port.arrive_q[1]$_SDFF_PP0_
   Path Group: core_clk
   Path Type: max
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.6000    1.0183 v input external delay
        1    0.7000    0.0093    0.0020    1.0202 v req0_data[29] (in)
                       0.0648    0.0059    1.3346 ^ gen_req_port[0].u_req_port.arrive_q[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                           1.3346   data arrival time
                                 1.1110    1.1110   clock core_clk (rise edge)
                       0.0222    0.0008    1.4779 ^ gen_req_port[0].u_req_port.arrive_q[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0330    1.4449   clock uncertainty
                                 0.0000    1.4449   clock reconvergence pessimism
                                -0.0427    1.4022   library setup time
                                           1.4022   data required time
                                           0.0676   slack (MET)

   func SS hold, from timing/func/SS/hold.rpt:2
   Startpoint: gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_
   Endpoint: gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_
   Path Group: core_clk
   Path Type: min
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0219    0.0008    0.3575 ^ gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
        3    1.4489    0.0272    0.0466    0.4041 v gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
                       0.0272    0.0001    0.4042 v gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.4042   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0247    0.0010    0.4121 ^ gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.4201   clock uncertainty
                                -0.0545    0.3657   clock reconvergence pessimism
                                 0.0078    0.3735   library hold time
                                           0.3735   data required time
                                           0.0307   slack (MET)

   func TT setup, from timing/func/TT/setup.rpt:224
   Startpoint: req1_data[28] (input port clocked by core_clk)
   Endpoint: gen_req_port[1].u_req_port.arrive_q[0]$_SDFF_PP0_
   Path Group: core_clk
   Path Type: max
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.6000    0.9113 v input external delay
        1    0.8273    0.0066    0.0017    0.9130 v req1_data[28] (in)
                       0.0326    0.0065    1.1362 ^ gen_req_port[1].u_req_port.arrive_q[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                           1.1362   data arrival time
                                 1.1110    1.1110   clock core_clk (rise edge)
                       0.0172    0.0010    1.3805 ^ gen_req_port[1].u_req_port.arrive_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0330    1.3475   clock uncertainty
                                 0.0000    1.3475   clock reconvergence pessimism
                                -0.0246    1.3229   library setup time
                                           1.3229   data required time
                                           0.1867   slack (MET)

   func TT hold, from timing/func/TT/hold.rpt:2
   Startpoint: gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_
   Endpoint: gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_
   Path Group: core_clk
   Path Type: min
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0159    0.0008    0.2672 ^ gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
        3    1.5785    0.0191    0.0334    0.3006 v gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
                       0.0191    0.0001    0.3007 v gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3007   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0179    0.0010    0.3075 ^ gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3155   clock uncertainty
                                -0.0401    0.2754   clock reconvergence pessimism
                                 0.0072    0.2826   library hold time
                                           0.2826   data required time
                                           0.0182   slack (MET)

   func FF setup, from timing/func/FF/setup.rpt:219
   Startpoint: req1_data[28] (input port clocked by core_clk)
   Endpoint: gen_req_port[1].u_req_port.arrive_q[0]$_SDFF_PP0_
   Path Group: core_clk
   Path Type: max
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.6000    0.8503 v input external delay
        1    0.8771    0.0050    0.0013    0.8516 v req1_data[28] (in)
                       0.0275    0.0063    1.0247 ^ gen_req_port[1].u_req_port.arrive_q[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                           1.0247   data arrival time
                                 1.1110    1.1110   clock core_clk (rise edge)
                       0.0141    0.0011    1.3274 ^ gen_req_port[1].u_req_port.arrive_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0330    1.2944   clock uncertainty
                                 0.0000    1.2944   clock reconvergence pessimism
                                -0.0196    1.2749   library setup time
                                           1.2749   data required time
                                           0.2501   slack (MET)

   func FF hold, from timing/func/FF/hold.rpt:2
   Startpoint: gen_req_port[1].u_req_port.gen_entry[43].data_word[59]$_DFF_P_
   Endpoint: gen_req_port[1].u_req_port.gen_entry[21].data_word[59]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0115    0.0009    0.2184 ^ gen_req_port[1].u_req_port.gen_entry[43].data_word[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.2175    0.0160    0.0358    0.2542 v gen_req_port[1].u_req_port.gen_entry[43].data_word[59]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0160    0.0001    0.2543 v gen_req_port[1].u_req_port.gen_entry[21].data_word[59]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.2543   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0129    0.0012    0.2506 ^ gen_req_port[1].u_req_port.gen_entry[21].data_word[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.2586   clock uncertainty
                                -0.0222    0.2364   clock reconvergence pessimism
                                 0.0058    0.2422   library hold time
                                           0.2422   data required time
                                           0.0121   slack (MET)

   shift SS setup, from timing/shift/SS/setup.rpt:289
   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: cfg_in_ready (output port clocked by core_clk)
   Path Group: core_clk
   Path Type: max
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 4.0000    4.4183 v input external delay
        1    2.3466    0.0161    0.0066    4.4248 v core_rst_n (in)
                       0.0627    0.0027    5.1077 v cfg_in_ready (out)
                                           5.1077   data arrival time
                                10.0000   10.0000   clock core_clk (rise edge)
                                -0.0330   10.3853   clock uncertainty
                                 0.0000   10.3853   clock reconvergence pessimism
                                -4.0000    6.3853   output external delay
                                           6.3853   data required time
                                           1.2776   slack (MET)

   shift SS hold, from timing/shift/SS/hold.rpt:294
   Startpoint: gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_
   Endpoint: gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_
   Path Group: core_clk
   Path Type: min
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0219    0.0008    0.3575 ^ gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
        3    1.4489    0.0272    0.0466    0.4041 v gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
                       0.0272    0.0001    0.4042 v gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.4042   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0247    0.0010    0.4121 ^ gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.4201   clock uncertainty
                                -0.0545    0.3657   clock reconvergence pessimism
                                 0.0078    0.3735   library hold time
                                           0.3735   data required time
                                           0.0307   slack (MET)

   shift TT setup, from timing/shift/TT/setup.rpt:289
   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: cfg_in_ready (output port clocked by core_clk)
   Path Group: core_clk
   Path Type: max
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 4.0000    4.3113 v input external delay
        1    2.3744    0.0112    0.0048    4.3161 v core_rst_n (in)
                       0.0432    0.0027    4.7805 v cfg_in_ready (out)
                                           4.7805   data arrival time
                                10.0000   10.0000   clock core_clk (rise edge)
                                -0.0330   10.2783   clock uncertainty
                                 0.0000   10.2783   clock reconvergence pessimism
                                -4.0000    6.2783   output external delay
                                           6.2783   data required time
                                           1.4979   slack (MET)

   shift TT hold, from timing/shift/TT/hold.rpt:294
   Startpoint: gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_
   Endpoint: gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_
   Path Group: core_clk
   Path Type: min
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0159    0.0008    0.2672 ^ gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
        3    1.5785    0.0191    0.0334    0.3006 v gen_req_port[3].u_req_port.listed_q[2]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
                       0.0191    0.0001    0.3007 v gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3007   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0179    0.0010    0.3075 ^ gen_req_port[3].u_req_port.head_valid_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3155   clock uncertainty
                                -0.0401    0.2754   clock reconvergence pessimism
                                 0.0072    0.2826   library hold time
                                           0.2826   data required time
                                           0.0182   slack (MET)

   shift FF setup, from timing/shift/FF/setup.rpt:289
   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: cfg_in_ready (output port clocked by core_clk)
   Path Group: core_clk
   Path Type: max
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 4.0000    4.2503 v input external delay
        1    2.4169    0.0086    0.0037    4.2540 v core_rst_n (in)
                       0.0326    0.0026    4.5932 v cfg_in_ready (out)
                                           4.5932   data arrival time
                                10.0000   10.0000   clock core_clk (rise edge)
                                -0.0330   10.2173   clock uncertainty
                                 0.0000   10.2173   clock reconvergence pessimism
                                -4.0000    6.2173   output external delay
                                           6.2173   data required time
                                           1.6241   slack (MET)

   shift FF hold, from timing/shift/FF/hold.rpt:294
   Startpoint: gen_req_port[1].u_req_port.gen_entry[43].data_word[59]$_DFF_P_
   Endpoint: gen_req_port[1].u_req_port.gen_entry[21].data_word[59]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0115    0.0009    0.2184 ^ gen_req_port[1].u_req_port.gen_entry[43].data_word[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.2175    0.0160    0.0358    0.2542 v gen_req_port[1].u_req_port.gen_entry[43].data_word[59]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0160    0.0001    0.2543 v gen_req_port[1].u_req_port.gen_entry[21].data_word[59]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.2543   data arrival time
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0129    0.0012    0.2506 ^ gen_req_port[1].u_req_port.gen_entry[21].data_word[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.2586   clock uncertainty
                                -0.0222    0.2364   clock reconvergence pessimism
                                 0.0058    0.2422   library hold time
                                           0.2422   data required time
                                           0.0121   slack (MET)
