======================================================
Run 12: hold-fix buffers of the release 1.0 layouts
======================================================

1 What was measured
===================

The release layouts of run 11 hold 11,994 hold buffers at the top and 1,423
in each partition copy. This run counts them by the stage and repair that
inserted them and by the path that each one delays, and reads from the timer
what the clock trees charge against those paths. The layouts were those of a
clean rebuild of commit 05b95e6, byte for byte the flow of run 11. The
figures come from ``make measure-hold-buffers`` (``scripts/hold_buffers.tcl``
and ``scripts/hold_buffers.py``), run with ``MEASURE_LAYOUT_DIR`` pointing at
that rebuild; it took two minutes for both levels with four threads.

A buffer's stage follows from the stage databases: it is new in
``3_place.def``, ``4_cts.def`` or ``5_1_global_route.def``. Each stage log
gives the count of every hold repair call in order, and the repair numbers its
buffers from one rising count, so the new buffers of a stage fall to its calls
in log order. The counts add up exactly in every stage of both levels.

Every hold buffer is traced forward through buffers of any kind to its chain
sinks, and every sink back to the cell that drives its chain. Each sink is
then timed on the final database with the flow's extracted parasitics, in
modes func and shift at both corners, with ``report_checks -format
full_clock_expanded``, and at the fast corner again without derates on the
same pair of registers. The class of a sink comes from its worst hold path in
mode shift, which times the most. All sinks were timed, so the figures below
are means and ranges over every path of a class; the worst path and 20 more of
each class and mode are written out in full beside the report.

A check needs a buffer where a sink of its chain would have slack under the
repair margin (15 ps in the partition, 10 ps at the top) once the delay of the
chain's hold buffers is taken off its path. This is an estimate, since the
wire that the buffers replace is not timed again.

The measurement stops when a stage database or log that it reads is missing.
``make measure-hold-buffers-bad`` points it at an empty folder and expects
this line.

.. code-block:: text

   hold_buffers: FAIL missing build/measure/hold_buffers/bad/empty/3_place.def,
   build/measure/hold_buffers/bad/empty/place.log, .../4_cts.def, .../cts.log,
   .../5_1_global_route.def, .../global_route.log, .../6_final.def

2 Stage and check
=================

The partition's buffers are given by stage, repair call and the checks that
need them in the following table. A buffer counts under every check that
needs it.

=====================================  ========  ==========  =========  ==========  =========  ====  ==========
Stage and repair call                  In final  shift fast  func fast  shift slow  func slow  None  At 0 ps
=====================================  ========  ==========  =========  ==========  =========  ====  ==========
Clock tree, func repair                1,207     1,207       1,207      245         245        0     246
Global route, inside the setup repair  11        11          11         7           7          0     7
Global route, func repair              205       189         189        50          50         16    60
All stages                             1,423     1,407       1,407      302         302        16    313
=====================================  ========  ==========  =========  ==========  =========  ====  ==========

The top's buffers are given in the same way. Each repair call times both
corners at once; the shift calls time the func constraints with the hold
exceptions between the clocks lifted, as the flow does.

=====================================  ========  ========  ==========  =========  ==========  =========  =====  ==========
Stage and repair call                  Inserted  In final  shift fast  func fast  shift slow  func slow  None   At 0 ps
=====================================  ========  ========  ==========  =========  ==========  =========  =====  ==========
Placement, inside the setup repair     3         3         0           0          0           0          3      0
Clock tree, shift repair               5,442     5,267     5,124       4,567      548         323        143    1,832
Clock tree, func repair                63        61        51          51         5           5          10     19
Global route, inside the setup repair  89        89        76          76         19          19         13     24
Global route, func repair              5,194     5,194     3,456       3,456      157         157        1,738  1,165
Global route, shift repair             1,380     1,380     813         244        308         22         567    659
All stages                             12,171    11,994    9,520       8,394      1,037       526        2,474  3,699
=====================================  ========  ========  ==========  =========  ==========  =========  =====  ==========

The fast corner needs every buffer that any check needs, and no buffer is
needed at the slow corner alone, although the stage logs read the slow corner
worse before the clock-tree repair (shift -159.5 ps slow against -118.1 ps
fast). Mode shift alone needs 1,126 buffers at the top, all on paths between
core_clk and fabric_clk; the partition's two modes differ in no hold check.
Of the top's 9,520 needed buffers, 3,699 keep a chain from missing hold
itself, and the rest hold the margin. 2,474 buffers, 1,738 of them from the
func repair on global routes, are needed by no check on the final layout.

3 Classes
=========

The partition's hold buffers are given by path class in the following
table, with the clock figures of their hold paths at the fast corner in mode
shift; mode func gives the same figures in the partition. At 0 ps counts the
buffers needed to meet hold itself. Launch and capture are the mean clock
arrivals at the two registers, skew their difference, CRPR the credit on
their common path, and derate the part of skew less CRPR that the 5% derates
make, read from the same path timed without them. Ranges are given in
brackets.

==============================================  =====  =======  =======  =========  ==========  =================  ===============  =================  =================
Class                                           Sinks  Buffers  At 0 ps  Launch ps  Capture ps  Skew ps            CRPR ps          Derate ps          Slack ps
==============================================  =====  =======  =======  =========  ==========  =================  ===============  =================  =================
Scan link under one leaf buffer                 1      1        0        95.1       110.5       15.4               15.2             0.1                26.8
Scan link across leaf buffers, no gate between  11     11       0        96.0       113.1       17.0 [13.7, 22.1]  8.0 [3.7, 12.6]  4.9 [2.1, 7.7]     25.4 [21.4, 29.5]
Scan link across a clock gate                   1,037  1,037    0        96.2       112.6       16.4 [11.1, 23.2]  4.8 [3.7, 8.6]   7.0 [4.9, 8.0]     25.0 [17.4, 38.5]
Functional, one clock (SRAM write pins)         71     62       8        92.7       115.4       22.7 [16.6, 25.4]  3.8 [3.7, 8.0]   7.6 [5.0, 7.8]     42.8 [30.3, 56.1]
Port                                            188    312      305      95.8       109.9       14.1 [10.9, 19.0]  0.0              10.3 [10.2, 10.5]  23.3 [12.1, 47.3]
==============================================  =====  =======  =======  =========  ==========  =================  ===============  =================  =================

The top's classes are given in the same way. The crossing class is timed in
mode shift alone, since mode func holds no hold relation between its clocks.

==============================================  =====  =======  =======  =========  ==========  ====================  ================  =================  ==================
Class                                           Sinks  Buffers  At 0 ps  Launch ps  Capture ps  Skew ps               CRPR ps           Derate ps          Slack ps
==============================================  =====  =======  =======  =========  ==========  ====================  ================  =================  ==================
Scan link across leaf buffers, no gate between  71     91       14       210.3      242.7       32.4 [26.7, 44.1]     15.2 [6.2, 21.2]  10.0 [5.9, 17.9]   29.2 [15.3, 51.7]
Scan link across a clock gate                   7,837  9,263    1,881    210.4      242.3       31.9 [13.0, 49.3]     16.4 [4.9, 23.0]  9.1 [4.9, 18.2]    26.0 [13.7, 56.0]
Functional, one clock                           487    604      217      199.0      235.3       36.2 [24.5, 52.1]     19.5 [4.9, 32.4]  6.8 [-0.1, 18.0]   60.8 [19.0, 131.8]
Functional, core_clk and fabric_clk             678    1,249    1,048    108.0      244.3       136.3 [128.4, 144.2]  0.0               17.3 [16.8, 17.6]  95.3 [38.5, 155.6]
Port or partition pin                           337    732      484      180.4      220.6       40.2 [8.7, 129.0]     1.1 [0.0, 10.9]   19.1 [8.7, 23.0]   38.9 [14.9, 137.3]
Several classes                                 0      55       55       \-         \-          \-                    \-                \-                 \-
==============================================  =====  =======  =======  =========  ==========  ====================  ================  =================  ==================

The last row counts the buffers whose chains reach sinks of more than one
class. No scan link at the top lies under one leaf buffer, and none crosses
clock domains. Every sink of the scan classes is an SI pin. The functional class
holds 185 D pins, 175 logic inputs and 127 context SRAM pins. In the crossing
class 659 of the 678 sinks lie on paths from the words of the AXI4 read FIFO
to the fetch arbiter and the fill lanes, and 624 of them are logic inputs
ahead of 365 core_clk registers.

The worst scan link at the top shows the common case: the queue entries of a
request port each have their own clock gate, the chain links entry 11 to
entry 27, and the two clock paths part after the third buffer of the tree.

.. code-block:: text

   Startpoint: gen_req_port[1].u_req_port.gen_entry[11].data_word[0]$_DFF_P_
   Endpoint: gen_req_port[1].u_req_port.gen_entry[27].data_word[10]$_DFF_P_
     0.0863 ^ clkbuf_2_0__f_core_clk/Y (BUFx12_ASAP7_75t_L)
     0.1264 ^ clkbuf_3_2__f_core_clk/Y (BUFx12_ASAP7_75t_L)
     0.1745 ^ gen_req_port[1].u_req_port.gen_entry[11].u_data_gate.u_icg/GCLK
     0.2129 ^ gen_req_port[1].u_req_port.gen_entry[11].data_word[0]$_DFF_P_/CLK
     0.2640 v gen_req_port[1].u_req_port.gen_entry[27].data_word[10]$_DFF_P_/SI
     0.0972 ^ clkbuf_2_0__f_core_clk/Y (BUFx12_ASAP7_75t_L)
     0.1401 ^ clkbuf_3_1__f_core_clk/Y (BUFx12_ASAP7_75t_L)
     0.1967 ^ gen_req_port[1].u_req_port.gen_entry[27].u_data_gate.u_icg/GCLK
     0.2447 ^ gen_req_port[1].u_req_port.gen_entry[27].data_word[10]$_DFF_P_/CLK
    -0.0109   clock reconvergence pessimism
     0.0137   slack (MET)

4 Clock trees
=============

The tree builder of the clock-tree stage gave core_clk at the top a latency
of 239.7 to 425.2 ps with 185.4 ps of skew, and the timer 86.6 ps between its
registers; in the partition the builder gave 176.8 to 190.4 ps with 13.6 ps of
skew, and the timer 41.8 ps. The clock arrival on the final layouts at the slow
corner, midway between early and late, is given in the following table, with
the spread from the earliest early to the latest late arrival.

============  =================================  ======  =======  =====  =====  =====  ==============
Level         Clock and sinks                    Count   Mean ps  Min    Max    Range  Early to late
============  =================================  ======  =======  =====  =====  =====  ==============
ptw_slice     core_clk, registers                3,419   181.4    174.8  189.4  14.7   45.0
ptw_slice     core_clk, SRAMs                    4       189.4    186.1  193.6  7.5    37.1
ptw_slice     core_clk, clock gates              44      94.2     91.4   99.8   8.3    24.2
cranefly_ptw  core_clk, registers                19,514  379.2    367.1  398.2  31.1   83.7
cranefly_ptw  core_clk, partition registers      4       392.4    389.7  395.9  6.2    32.0
cranefly_ptw  core_clk, context SRAMs            2       407.3    402.5  412.1  9.6    64.3
cranefly_ptw  core_clk, clock gates              431     302.8    237.5  337.7  100.2  141.5
cranefly_ptw  fabric_clk, registers              1,004   192.5    177.2  203.0  25.8   54.6
cranefly_ptw  fabric_clk, clock gates            9       100.7    70.4   107.2  36.9   49.2
============  =================================  ======  =======  =====  =====  =====  ==============

A partition's registers are its clock pin's arrival with the 175.2 ps
insertion of its slow timing view added. The builder's 239.7 ps at the top is
the arrival at its earliest clock gates, not at a register, so its 185.4 ps
is the spread from gates to registers. The timer's 86.6 ps and 41.8 ps are
the early-to-late spreads, derates included, which the final layouts read as
83.7 ps and 45.0 ps. The spread between registers themselves is 31.1 ps at
the top and 14.7 ps in the partition.

5 Findings
==========

Scan links across clock gates take 9,263 of the top's 11,994 buffers (77%)
and 1,037 of the partition's 1,423 (73%). Each queue entry and walker has its
own clock gate, and the chains are stitched by place, so a link's two clock
paths part above both gates and the CRPR credit ends there: at the top 16.4 ps
of 31.9 ps of skew is given back, and 9.1 ps of the remaining 15.5 ps is the
derate. Most of these buffers hold the margin rather than hold itself: in
the partition none of the 1,049 scan-link buffers is needed at 0 ps, and the
links clear the 15 ps margin by 10.0 ps on average; at the top 1,895 of 9,354
are.

The crossings between core_clk and fabric_clk take 1,249 buffers at the top
(10%), 4.6 a sink and 104 ps a path, because mode shift times them in phase
and fabric_clk reaches its registers about 190 ps before core_clk at the slow
corner, with no common path to credit. On the final layout these chains clear
the margin by 81 ps on average.

The partition's ports take 312 buffers (22%), 305 of them needed at 0 ps: the
input delay of 0 ps counts from a register at the mean clock arrival, and the
path from that reference gets no CRPR, so the whole 14.1 ps of skew, 10.3 ps
of it derate, is charged. The top's ports and partition pins take 732
buffers (6%).

6 Not checked
=============

- The logs cannot tell which corner or constraint set needed a given buffer,
  since every repair call times both corners at once and reports only its
  worst endpoint; the checks in Section 2 are read on the final layout, not at
  the stage that repaired.
- The split of a stage's buffers between its repair calls rests on the order
  of their numbers; it is checked only by the counts, which agree in every
  stage.
- 177 clock-tree buffers of the top are gone after global routing; the setup
  repair there reports removed buffers, but not which.
- The func repair on global routes at the top counted 1,413 endpoints under the
  margin and left chains at 4,648 sinks. The logs do not tell why.
- The stage databases were not timed, so the estimates at each stage were not
  compared with the extracted figures of the final layout.
- The top was timed with the partitions' timing views, not flat, and the
  SRAMs with their typical views, so the SRAM pins' figures are estimates.
- No buffer was removed and no layout timed again without them; the slack
  without a chain is the slack less the chain's delay on its path.
