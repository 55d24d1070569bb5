=========================
Cranefly-PTW Flow Library
=========================

The flow library takes both levels of Cranefly-PTW from RTL to GDS on the
installed ASAP7 kit. It consists of a technology set-up that a script
generates from the kit at build time, and of the setup, floorplan, power grid,
placement, clock tree, routing, finishing and ECO scripts of each level under
``flow/``, driven by make. Release 1.5 lays out both levels anew from the
netlists of two RTL mends, the partition on the freeze outline that
``flow/ptw_slice/settings.tcl`` holds, and carries ECO 1 onto the new top
with the same stage (Section 4). Sections 1 to 3 describe the two layouts
that ``make`` builds, and their figures come from release 1.2's release run,
run 17, which built both levels from a clean checkout of the repository at
commit 348e90b, unless the text names another run. Release 1.4's release
run, run 23, built them from commit a7e5502, and release 1.5's, run 27, from
commit 443d149; the text names those runs where it gives their figures
(``runs/signoff.csv`` holds run 27's). Section 4 gives ECO 1's figures from
runs 19, 23 and 27, and Section 4.4 the repair of port buffers that release
1.4's first two release runs, runs 21 and 22, called for. The records are in
``runs/``. A figure of an earlier run is kept only where a table compares it
or records how a value was derived, and the text names that run. Section 5
gives the clock plan of release 1.4, which release 1.5 keeps, its
derivation, the structures tried in run 20 and the clock figures of runs 23
and 27.

1 Set-up
========

1.1 Generator
-------------

``make tech`` runs ``flow/tech/tech_setup.tcl`` on the kit's platform folder
(``$(FLOW_HOME)/platforms/asap7``) and writes its results into ``build/tech``.
It takes every value from the kit's own files and only narrows them, so a
changed kit either changes the set-up when it is next generated or stops the
generator with an error. The kit files read are given in the following table.

=============================  ===============================================
Kit file                       Taken from it
=============================  ===============================================
``config.mk``                  the don't-use list, the hold buffer, the lowest
                               signal and clock layers and the highest signal
                               layer, the technology LEF, the wire RC script
                               and the Liberty name templates of the slow,
                               typical and fast corners
Liberty of the standard cells  every file of the three flavours LVT, RVT and
                               SLVT at each corner (15 a corner), and the cell
                               names of the slow corner
``fakeram_256x128``,           Liberty and LEF of the two SRAM macros
``fakeram_256x64``
``asap7_tech_1x_201209.lef``   each routing layer with its direction, pitch
                               and width
``openRoad/make_tracks.tcl``   the routing tracks
``setRC.tcl``                  resistance and capacitance of each layer and
                               via, and the kit's signal and clock wires
=============================  ===============================================

The generator writes the files of the following table. Each starts with a line
that names the generator and the kit folder.

============================  ================================================
File                          Read by
============================  ================================================
``tech.mk``                   the make files of synthesis, layout and the
                              measurements
``tech.tcl``                  the synthesis script
``tracks.tcl``                the floorplan of both levels
``wire_rc_ptw_slice.tcl``     synthesis, layout and wire RC measurement of the
                              partition
``wire_rc_cranefly_ptw.tcl``  synthesis and layout of the top
============================  ================================================

The generator stops with an error, and ``make tech`` fails, when the kit's
``config.mk`` lacks one of the variables above, when a Liberty file or macro
view is missing, when a clock, hold or tie cell is not in the kit's slow
libraries or is on the don't-use list, when a level would route signals above
the kit's highest signal layer, when the kit's track script holds no track, and
when the kit's wire RC script sets no signal or clock wire. The tables below
are read from the set-up of run 17, which the generator writes again byte for
byte from the installed kit.

1.2 Routing layers and tracks
-----------------------------

The kit routes signals on M2 to M7 and clocks from M4 up. The set-up keeps the
kit's lowest layers and lowers the partition's highest signal layer to M6, as
the floorplan requires (Cranefly-PTW Specification, Section 8.1), so the top
keeps M7 over the partitions. M8 and M9 are the top's supply layers. The
following table gives each level's layers.

============  =============  ============  =============
Level         Signal layers  Clock layers  Supply straps
============  =============  ============  =============
Kit           M2 to M7       M4 to M7      none
ptw_slice     M2 to M6       M4 to M6      M5, M6
cranefly_ptw  M2 to M7       M4 to M7      M8, M9
============  =============  ============  =============

The routing layers of the technology LEF, as the set-up records them, are these.

=====  ==========  ========  ========
Layer  Direction   Pitch um  Width um
=====  ==========  ========  ========
M1     vertical    0.036     0.018
M2     horizontal  0.045     0.018
M3     vertical    0.036     0.018
M4     horizontal  0.048     0.024
M5     vertical    0.048     0.024
M6     horizontal  0.064     0.032
M7     vertical    0.064     0.032
M8     horizontal  0.080     0.040
M9     vertical    0.080     0.040
=====  ==========  ========  ========

The tracks are the kit's own. ``tracks.tcl`` holds the 16 track lines of the
kit's script unchanged, with M2 on seven offsets in each 0.270 um cell row, so
the set-up does not narrow them.

1.3 Don't-use list
------------------

The don't-use list is the kit's list followed by the project's additions. It
applies to synthesis and to every sizing and buffering step of the layout. The
following table gives each class of cell with its reason.

=================================  =======  =================================================
Pattern                            Source   Reason
=================================  =======  =================================================
``*x1p*_ASAP7*``, ``*xp*_ASAP7*``  kit      fractional drive strengths, barred by the kit to
                                            ease congestion
``SDF*``                           kit      scan flops, which enter only through the scan
                                            step's swap of each flop for its SDFH twin
``ICG*``                           kit      clock gates, which enter only through the clock
                                            gate wrapper (``ptw_clock_gate``)
``DFFHQx4_ASAP7_75t_*``,           project  flops without a scan twin of their output
``DFFLQx4_ASAP7_75t_*``                     polarity, because scan insertion swaps every flop
                                            for an SDFH cell
``DFFHQNV2X*``, ``DFFHQNH2V2X*``,  project  multi-bit flops, which have no layout in the kit
``DFFHQNV4X*``
``FAx1_ASAP7_75t_*``               project  full adder, whose sum is the slowest XOR of the
                                            library (170 ps at the slow corner), while the
                                            slice hash on the request inputs met its budget
                                            only on XOR2 cells
=================================  =======  =================================================

The final layouts of run 17 hold no barred cell apart from the three kinds that
the flow places on purpose. Their counts in the final DEF of each level are
these.

==============================  =========  ============
Cells                           ptw_slice  cranefly_ptw
==============================  =========  ============
SDFH scan flops, all sizes      3,419      20,512
ICGx1 clock gates               44         440
Half-site fill (``FILLERxp5``)  4,945      24,028
==============================  =========  ============

1.4 Clock-tree, hold-fix and tie cells
--------------------------------------

The set-up names the cells of the following table. Each is checked against the
kit's slow libraries and the don't-use list.

==========  ========================================  ==========================
Role        Cells                                     Origin
==========  ========================================  ==========================
Clock root  BUFx12_ASAP7_75t_L                        project, base flavour LVT
Clock tree  BUFx4_ASAP7_75t_L, BUFx8_ASAP7_75t_L,     project, base flavour LVT
            BUFx12_ASAP7_75t_L
Hold fix    BUFx4_ASAP7_75t_R, BUFx2_ASAP7_75t_R      ranked from the kit's fast
                                                      libraries, delay per area
Tie         TIELOx1_ASAP7_75t_L, TIEHIx1_ASAP7_75t_L  project
==========  ========================================  ==========================

The clock-tree scripts of both levels pass the root and tree cells to the tree
builder. Synthesis takes the tie cells.

Hold binds at the fast corner, so the set-up ranks the buffers of the kit's
fast libraries that the don't-use list allows by their intrinsic delay (the
mean of rise and fall at the first point of each table, 5 ps of input slew
and 1.44 fF) over their area, and lists those within a tenth of the best,
the best first. The kit's own hold buffer must be among the candidates, or the
set-up fails. The ranking is given in the following table.

==================  =========  =========  ==========
Buffer              Area, um2  Delay, ps  ps per um2
==================  =========  =========  ==========
BUFx4_ASAP7_75t_R   0.1021     18.4       180.7
BUFx2_ASAP7_75t_R   0.0729     13.1       179.9
BUFx4_ASAP7_75t_L   0.1021     15.8       154.4
BUFx2_ASAP7_75t_L   0.0729     11.1       152.7
BUFx4_ASAP7_75t_SL  0.1021     14.3       140.3
BUFx2_ASAP7_75t_SL  0.0729     10.0       136.5
==================  =========  =========  ==========

The kit's delay cells (HB1xp67 to HB4xp67) would give up to about 420 ps per
um2, but the kit's don't-use list bars every cell named xp, and the set-up
only tightens the kit. Every hold repair of both levels bars every other
buffer for the length of its call, so the repair inserts these two cells
alone. The setup repair that follows may still resize a hold buffer. The hold
buffers of the run 17 layouts are given in the following table, counted by the
names that the repair gives them in the final DEF (``make
measure-hold-buffers``). Release 1.0 (run 11), which was built before the
hold-fix list and the chains along the clock tree, is given for comparison.

=================  =================  =================  ===========  ===========
Hold buffer        ptw_slice, run 11  ptw_slice, run 17  top, run 11  top, run 17
=================  =================  =================  ===========  ===========
BUFx2_ASAP7_75t_R  1,188              140                8,725        597
BUFx4_ASAP7_75t_R  235                216                3,171        595
BUFx2_ASAP7_75t_L  0                  0                  77           8
Other buffers      0                  0                  21           3
Total              1,423              356                11,994       1,203
=================  =================  =================  ===========  ===========

The top's other buffers in run 17 are three BUFx3_ASAP7_75t_SL. They and
the eight BUFx2_ASAP7_75t_L are hold buffers that the later setup repair
resized.

1.5 SLVT cap
------------

LVT is the base flavour of flops and clock buffers, RVT is free, and SLVT is
held to the specification's limit of 32% of the cells at each level, for the
switch's leakage budget. The set-up writes the cap as ``TECH_SLVT_MAX_PCT``.
The layout's repairs may choose any flavour, so the flow checks the share at
two points rather than steering each repair:

- At the end of each level's synthesis, the cells are counted by flavour into
  ``vt_mix.txt``, and synthesis stops with an error above the cap.
- ``make measure-level-slice`` and ``make measure-level-top`` count the final
  netlist of each level, without fill, taps, decaps, macros and partition
  copies, and fail above the cap. At the top they also count the block with
  its four partition copies. Both run among the project's own checks of
  ``make signoff``, and ``make measure-level-bad`` must reject a partition
  netlist with most cells in SLVT (``tests/cases/slvt_heavy.v``).

The shares of run 17 are given in the following table.

=======================  ==========  =======  =====  =====  ====
Netlist                  Stage       Cells    LVT    RVT    SLVT
=======================  ==========  =======  =====  =====  ====
ptw_slice                synthesis   11,419   16.2%  83.0%  0.8%
ptw_slice                final       13,280   6.6%   92.8%  0.6%
cranefly_ptw, own cells  synthesis   46,382   2.7%   93.2%  4.1%
cranefly_ptw, own cells  final       64,621   13.6%  81.1%  5.3%
Block with four copies   final       117,741  10.5%  86.4%  3.1%
ECO 1 top, own cells     final, ECO  65,026   13.5%  81.2%  5.2%
Block with ECO 1 top     final, ECO  118,146  10.4%  86.4%  3.1%
=======================  ==========  =======  =====  =====  ====

The final figures are those of ``make measure-level-slice`` and ``make
measure-level-top`` on the layouts of run 17, and the synthesis figures are
from the same run's ``vt_mix.txt``. Run 19 gave the same figures. The ECO rows
are ``make measure-level-eco1`` on the ECO top of run 19: its 614 new cells
and 209 removed ones raise the SLVT count by three. Every level is far below
the cap. The highest share is that of the top's own cells, 3,400 SLVT cells of
64,621 before the ECO and 3,403 of 65,026 after it.

1.6 Wire estimates
------------------

The set-up also writes each level's wire resistance and capacitance for the
estimates before extraction. For the top it takes the kit's values of every
layer up to the level's highest signal layer and of every via. The kit holds
M1's capacitance at a placeholder near zero, and the set-up raises it to M2's,
which has the same pitch, so that short pin wires are not free. The signal
wire is the mean of the level's signal layers, but never below the kit's
signal figure, and the clock wire keeps the kit's figure. The partition's
layer and via values are those fitted to extraction in Section 2, and its M1
capacitance is raised to the fitted M2 value in the same way.

2 Wire RC correlation
=====================

2.1 Compared delay
------------------

The wire estimates are judged on the interconnect delay from the driver pin to
the worst sink of each of the partition's 2,000 longest routed signal nets,
late, at the slow corner. This is the delay that the layer values set
directly, and it limits the path through each net at the corner where setup
closes. The estimate compared is the one on global routes, which the last
repair before detailed routing uses (``global_route.tcl``) and which the route
stage's entry check reads. The placement estimate, which the placement and
clock-tree stages use, is reported beside it. The target is a mean absolute
error of 10% or less (``make measure-wire-rc``).

2.2 Per-layer values
--------------------

The set-up's per-layer resistance and capacitance are fitted to the
extraction of the routed partition of run 08 (repository at commit 81853dd).
The fit is a data file, ``flow/tech/wire_rc_fit.tcl``, that
``scripts/wire_rc_fit.py`` writes (``make wire-rc-fit``) and that the
generator reads. It names its source run and net set, and the generator copies
both into the header of ``wire_rc_ptw_slice.tcl``. Each net's routed length on
each layer and its via cuts were priced with the set-up's values and compared
with the net's extracted totals. The following table gives the result on the
fit's source, run 08, and on the layout of run 17, which the values were not
fitted on. The kit's values on run 17 come from ``make measure-wire-rc`` with
``WIRE_RC_SETUP`` set to the top's set-up file, which holds the kit's values.

================================  ===========  =======  ===========  =======
Net totals on the routed wires    Kit, run 08  Fitted,  Kit, run 17  Fitted,
                                               run 08                run 17
================================  ===========  =======  ===========  =======
Resistance, mean absolute error   9.1%         0.1%     9.9%         0.5%
Capacitance, mean absolute error  21.2%        15.6%    20.5%        15.5%
================================  ===========  =======  ===========  =======

The extracted resistance is linear in layer length and cut count, so the
fitted values match it. The capacitance of a net still varies by about 16%
with its neighbours, which no per-layer value can follow. The kit's values and
the fitted ones are given in the following table, with each layer's share of
the routed length in run 17 and the capacitance that run 17's extraction
implies at its routed density.

=====  ============  ==========  =============  =========  ============  ============
Layer  Routed share  Kit ohm/um  Fitted ohm/um  Kit fF/um  Fitted fF/um  Run 17 fF/um
=====  ============  ==========  =============  =========  ============  ============
M2     9.4%          46.23       29.73          0.1845     0.2751        0.2865
M3     15.0%         36.33       31.29          0.1540     0.1195        0.1154
M4     22.8%         20.31       18.05          0.1894     0.1610        0.1659
M5     17.8%         19.30       18.99          0.1716     0.1245        0.1234
M6     34.9%         11.86       11.88          0.1761     0.1307        0.1295
=====  ============  ==========  =============  =========  ============  ============

The fitted via resistances lie within 3.3% of the kit's. The top's values are
the kit's, since only the partition was fitted.

2.3 Route shape
---------------

On the fitted layout of run 08, the fitted values gave a mean absolute error
of 9.9% on routes of the detailed router's own shape and 20.6% on the global
routes. On run 17 they give 21.5% on the global routes. The rest of the error
is the route's shape, which the following table splits by cause for run 17.
Each net falls in the first class that it meets.

================  =====  =====  ==============  ==================================
Class             Nets   MAE    Share of error  Rule
================  =====  =====  ==============  ==================================
Layer assignment  1,104  26.5%  67.9%           over 25% of the length on other
                                                layers than in the global route
Detour            227    11.6%  6.1%            lengths differ by over 15%
Pin access        163    21.9%  8.3%            two or more cuts beyond one a sink
Same shape        506    15.0%  17.7%           none of these
================  =====  =====  ==============  ==================================

The detailed router chooses each net's layers itself. On the layout of run 08
it went higher than the global route on 487 of the 1,057 nets of the class
and lower on 570, so no per-layer correction follows it, and the mean layers
of the two routes correlated by only 0.62. The global router used about 15%
of its capacity there, so its layer adjustments barely move its choice: fresh
global routes of that layout with adjustments of 0, 0.10 and 0.50, with every
net or none taken as critical, and with unlimited capacity gave 20.7% to
23.4%.

The guides that the detailed router reads were compared with its wires on
the layout of run 17, for the 1,104 nets of the layer-assignment class
there. The guides lie on the layers of the global route's own segments, with
a stack from M1 to the segment's layer at each pin and one at each change of
layer. Each routed wire was put in the first of the following groups that
holds it, with one gcell (0.57 um) of tolerance around the guides. The
figures from here to the end of the section come from ``make
measure-wire-rc-guides`` on the run 17 layout, which takes the class from the
wire RC report's own rule.

====================================================  ===============
Routed wire of the class                              Share of length
====================================================  ===============
On a guide segment of its own layer                   47.4%
In a pin stack of its own layer                       6.9%
In a via stack of its own layer at a change of layer  0.3%
Off the guides, above or below a guide of the net     45.3%
Off the guides and away from them                     0.1%
====================================================  ===============

Each net is counted by the group that holds most of its length off its guide
segments, as the following table gives. No net has most of that length in
the via stacks or away from its guides.

=======================================================  =====
Cause                                                    Nets
=======================================================  =====
Run moved off its guides to a layer above or below them  1,010
Pin access inside the pin stacks                         94
Run moved off the guides to another path                 0
Via stacks at changes of layer                           0
Every run on a guide segment of its own layer            0
=======================================================  =====

A run that leaves its guides lies over a guide of another layer, and for 89%
of that length (18,293 of 20,481 um) the layer has the run's direction. Each
run is counted against the layer whose guides cover most of it, the nearer
layer on a tie, as the following table gives in um of routed wire.

===========  ========  =========  =====
Routed on    Guide on  Direction  um
===========  ========  =========  =====
M4           M6        same       5,012
M6           M4        same       4,955
M5           M3        same       3,221
M3           M5        same       1,816
M2           M6        same       1,224
M2           M4        same       1,172
M4           M3        other      834
M6           M2        same       480
M5           M4        other      429
M4           M2        same       414
other pairs                       926
===========  ========  =========  =====

The twenty nets of the class with the largest delay error are given in the
following table, with the layers that hold 15% or more of each route.

===============  ======  =====  =======  ============  ===========  ===========
Net              Length  Loads  Error    Global route  Routed       Cause
===============  ======  =====  =======  ============  ===========  ===========
fetch_addr[0]    80.5    1      -58.7%   M6 M4         M2 M4 M6     other layer
fetch_addr[1]    83.8    1      -60.5%   M6            M6 M4 M2     other layer
net1720          95.1    1      -69.6%   M6            M4 M2        other layer
sd_drained       112.7   1      -41.4%   M6 M4         M4 M6 M2     other layer
fetch_addr[3]    79.7    1      -46.7%   M4 M6         M4 M2        other layer
_06660_          138.3   4      -30.0%   M6 M5         M6 M3 M4     other layer
fetch_addr[4]    71.7    1      -42.7%   M4 M6         M4 M2        other layer
_06980_          135.4   4      +38.3%   M6 M3         M6 M5        other layer
_06807_          134.1   4      -29.5%   M6 M5         M6 M3 M4     other layer
net1239          124.5   4      +48.0%   M6 M4 M3      M6 M4 M5     other layer
net789           76.7    29     +85.0%   M4 M2 M3      M6 M5        other layer
net1618          88.4    1      -60.1%   M6 M4         M2 M4 M6     other layer
scan_enable1707  72.7    69     +167.4%  M3 M2         M3 M6 M5 M4  other layer
net1241          124.2   4      +46.4%   M6 M4 M3      M6 M4 M5     other layer
_09416_          91.1    17     +116.8%  M2 M4         M6           other layer
_06877_          130.6   4      -29.5%   M6 M5         M6 M4 M3     other layer
net1654          100.2   1      -48.8%   M4 M6         M4           other layer
_07405_          84.1    6      -53.1%   M6 M4         M4 M2        other layer
net1102          94.8    42     +62.3%   M4 M3         M6 M5 M4     other layer
out_data[72]     52.1    1      -54.5%   M6 M4         M2 M4 M6     other layer
===============  ======  =====  =======  ============  ===========  ===========

The detailed router therefore keeps each net to the footprint of its guides
but treats the layers of one direction as one resource. Its timing does not
drive this: routed without timing (build 16a), the layout still has 1,081
nets in the class. Guides restricted to the global route's layers cannot help
where the router leaves the guides, but a net held to one layer in each
direction leaves it no such choice.

2.4 Result
----------

The figure is measured on a layout that the values were not fitted on. The
following table gives the mean absolute error of the global-route estimate on
run 17, with the fit's source and the earlier releases for comparison.

==================================  ==========  =============
Layout                              Kit values  Fitted values
==================================  ==========  =============
Run 08, the fit's source            24.8%       20.6%
Run 11, release 1.0, not fitted on  not run     21.6%
Run 15, release 1.1, not fitted on  not run     21.5%
Run 17, release 1.2, not fitted on  24.0%       21.5%
==================================  ==========  =============

The target of 10% is not met. The attempts are listed in the following
table, each on the run 08 layout unless the row names another, since they
were made on those layouts and are not repeated on run 17. The trial
builds of run 16 start from the release layout of run 15 (repository at
commit 7fd8d48) with its placement and clock tree, which the values were not
fitted on.

==============================================================  =============
Attempt                                                         MAE
==============================================================  =============
Kit values                                                      24.8%
Fit of every layer on routed lengths                            20.8%
Fit with exact resistance and capacitance weighted by relative  20.6%
error (adopted)
Fit of the totals on global-route lengths                       20.5%
Fit of the ten layer factors to the delay error itself          20.2%
One value for every layer, the routed mix                       23.6%
Global-route adjustments and critical-net settings              20.7 to 23.4%
Estimate at gcell centres                                       21.9%
Release layout of run 15, unchanged                             21.5%
Detailed routing without timing (build 16a)                     19.9%
Layer plan, M5-M6 from 40 um and M3-M4 from 10 um (build 16b)   overflow
Layer plan, M5-M6 from 40 um and M4-M5 from 10 um (build 16c)   overflow
Plan of 16c, M4 and M5 adjustments 0.05 (build 16d)             21.1%
==============================================================  =============

The fit to the delay error was not adopted, because it moves several layers'
values 10% to 50% away from the extraction to absorb a route-shape error that
changes from layout to layout, for a gain of 0.4 points.

The builds of run 16 act on the route's shape, not on the values. Build 16a
routes in detail without timing. Builds 16b to 16d hold every signal net to
one layer in each direction, in both routers, by the span of its pins: 671
nets of 40 um or more on M5 and M6, and 2,285 of 10 um or more on M3 and M4
(16b) or M4 and M5 (16c, 16d). The spans were chosen before the first build
and not changed for the error. Builds 16b and 16c stopped at the global
route's overflow check, with 8 and 3 edges over capacity north of the slot
between ways 1 and 2. Build 16d lowered the adjustments of M4 and M5 to 0.05
and still kept one such edge; it was routed past the check for this
measurement alone. The costs are given in the following table, with the
slacks of the flow's own extraction after the finish stage. Run 15 is kept
because the trial builds started from its layout. Run 17 built that layout
again and gives the same figures, but for a detailed routing time of 3.0 s,
taken while other jobs shared the machine.

==================================  =======  =========  =========
Figure                              Run 15   Build 16a  Build 16d
==================================  =======  =========  =========
Mean absolute error                 21.5%    19.9%      21.1%
Nets in the layer-assignment class  1,104    1,081      11
Setup slack, slow, ps               63.5     36.2       33.5
Hold slack, slow, ps                40.1     38.9       40.2
Setup slack, fast, ps               260.1    244.4      254.7
Hold slack, fast, ps                12.0     10.7       12.6
Routed wire length, um              143,686  143,158    148,203
Vias                                169,143  163,358    203,613
Violations after detailed routing   0        0          0
Global-route edges over capacity    0        0          1
Detailed routing at 4 threads, s    2.2      1.8        94.9
==================================  =======  =========  =========

Build 16d keeps the detailed router on the global route's layers, but the
error moves to other causes. The class of detours grows to 836 nets and that
of pin access to 610, since upper-layer nets reach their pins through stacks
of cuts (V4 cuts on the 2,000 nets rise from 9,031 to 32,504). The denser
upper layers also carry more capacitance than the fitted values, by 38% on
M4, 18% on M5 and 13% on M6, so the estimate reads 19% low on average. A fit
on build 16d itself, which is no held-out figure, gives 16.1%, so even values
fitted to the plan's density miss the target. Neither build was adopted. The
plan stands in the repository at commit 72eaa47 and was reverted after it.

The miss stays open with its cause. The detailed router trades runs between
layers of one direction, and holding it to one layer each way moves the error
into detours, via stacks and the coupling of the denser layers, at 30 ps of
route slack.

3 Stage margins
===============

3.1 Definition
--------------

A stage's written margin is the signed-off worst setup slack minus the
stage's own, both at the slow corner in mode func, so the stage's slack plus
its margin predicts the signed-off slack. The error is the prediction minus
sign-off's figure. The stages are read from these lines of the layout logs.

============  ===============================================================
Stage         Figure
============  ===============================================================
Synthesis     worst slack of ``build/synth/LEVEL/worst_slack.txt``
Placement     ``worst slack max`` after the stage is saved (``place.log``)
Clock tree    ``slack 4_cts slow`` (``cts.log``)
Global route  ``slack 5_1_global_route slow`` (``global_route.log``)
Route         ``slack 6_final slow`` (``finish.log``), the routed design with
              the flow's extraction
============  ===============================================================

3.2 Derivation
--------------

The margins were derived from the offsets of runs 07 and 08, which are kept
here as the margins' source. The partition's stage figures of run 07 equal
those of run 08, and run 07's top has no signed-off setup figure, so each
level gives one offset a stage. The margin is the mean of the two levels'
offsets, rounded to 5 ps. Run 08's top placement read -200.0 ps on a scan
input path that no repair reached before the clock tree, and its worst path
into a D pin, +12.3 ps, stands in for it. The offsets in ps are given in the
following table.

============  =================  =========  ============  ======
Stage         Repair margin, ps  ptw_slice  cranefly_ptw  Mean
============  =================  =========  ============  ======
Synthesis     none               +185.1     +121.1        +153.1
Placement     none, top 30       -13.9      +27.6         +6.9
Clock tree    20                 +16.2      +35.6         +25.9
Global route  10                 +27.0      +5.1          +16.1
Route         none               +8.5       +11.8         +10.2
============  =================  =========  ============  ======

The written margins stand once, in ``scripts/stage_margins.cfg``, which
``make measure-stages`` reads. Only the clock-tree stage is judged, within
30 ps at both levels.

.. include:: ../scripts/stage_margins.cfg

3.3 Prediction
--------------

The margins are judged on the release layouts, which they were not set from.
The following table gives the prediction error of each stage in ps on run 17
and on run 19, which built the same layouts again and timed the clock-tree
and route stages on OpenROAD's timer (Section 3.4). The errors of run 08, the
margins' source, and of release 1.0 (run 11) are kept for comparison.

===================  ======  ============  ============  ============  ============
Stage, level         Margin  Run 08 error  Run 11 error  Run 17 error  Run 19 error
===================  ======  ============  ============  ============  ============
Synthesis, slice     +155    -30.1         -53.0         -40.5         -40.5
Synthesis, top       +155    +33.9         -62.7         +26.7         +26.7
Placement, slice     +5      +18.9         -42.1         -34.7         -34.7
Placement, top       +5      -234.9        +8.4          -11.4         -11.4
Clock tree, slice    +25     +8.8          +6.6          +4.1          +8.5
Clock tree, top      +25     -10.6         -3.8          +2.5          -2.4
Global route, slice  +15     -12.0         -2.4          -6.3          -6.3
Global route, top    +15     +9.9          +7.8          +6.1          +6.1
Route, slice         +10     +1.5          +0.8          -0.9          +4.9
Route, top           +10     -1.8          +8.1          +8.0          +8.8
===================  ======  ============  ============  ============  ============

Between runs 08 and 11 the top's placement came to repair setup to 30 ps, its
clock-tree stage came to repair mode shift's hold before setup, and the
partition's global-route repair came to change only failing paths. Release
1.1 (run 15) changed the clock-tree stage of both levels. The chains are
stitched again along the tree, the hold repair draws on the hold-fix list,
and the top's fabric tree is delayed. Releases 1.2 and 1.3 changed no layout
input of the two levels, so runs 17 and 19 give the stage figures of run 15
again, and only the clock-tree and route rows of run 19 differ, by the timer.

With the margins unchanged, the clock-tree stage of run 19 predicts sign-off
within 30 ps at both levels (``make measure-stages``). The partition's
+57.9 ps after the clock tree on OpenROAD predicts 82.9 ps against 74.4 ps
signed off (+8.5 ps), and the top's +40.2 ps predicts 65.2 ps against 67.6 ps
(-2.4 ps). Synthesis and placement time with ideal clocks and are not judged.
Their errors are 40.5 ps in the partition and 26.7 ps at the top at
synthesis, and 34.7 ps at the partition's placement, which repairs design
rules only. The ECO top has no stages of its own to predict: its stage starts
from release 1.2's routed top.

3.4 Timer of the own measurements
---------------------------------

The project's own timing measurements time on OpenROAD's timer, which times
as sign-off does. Run 16 found two ways in which the layout tool differs from
it. It times gate inputs on one net as switching together (5.1 ps more on one
AO221 arc of the partition), and it counts an output budget from the
reference pin's early arrival (16.1 ps at TT). The flat timing runs in the
standalone timer, because OpenROAD's hierarchical link leaves the nets across
the partition boundary without parasitics. Its four sessions run side by side
in 3.5 minutes and read sign-off's Liberty copies of the clock gates. The
hand-off views' port slack comparison reads the routed layout as DEF. The
view's clock pin is set once for the inputs and once for the outputs, since
the timer takes the reference arrival late on setup paths and early on hold
paths. The stage margins take the clock-tree and route stages timed again
from each stage's DEF, with the flow's placement estimate or extraction.
Placement and global route keep the layout tool's figures and are not judged.
The figures of run 17 before and after the change are given in the following
table, in ps.

==================================  ==============  ==============
Figure                              Layout tool     OpenROAD
==================================  ==============  ==============
Flat timing, top, func, slow        +63.5 / +31.1   +66.4 / +31.1
Flat timing, top, func, fast        +253.4 / +12.0  +253.6 / +12.0
Flat timing, partition, func, slow  +63.5 / +37.2   +69.3 / +37.1
Flat timing, partition, func, fast  +260.9 / +12.8  +272.5 / +13.0
Views' port slack, partition        +1.5, -2.2      +4.3, -2.2
Views' port slack, top              +3.2, -14.7     +6.4, -10.7
Clock-tree stage error, partition   +4.1            +8.5
Clock-tree stage error, top         +2.5            -2.4
==================================  ==============  ==============

The flat timing rows give setup and hold. The views' rows give the widest
difference of the view from the routed block, optimistic first, within the
band of 10 ps optimistic and 30 ps pessimistic. The stage rows give the
clock-tree stage's slack with its margin of +25 ps against the signed-off
slack, within 30 ps. Every figure is inside its limit with either timer.

4 ECO
=====

4.1 Stage
---------

A functional change after release is made as an ECO on the released top's
routed database, so that the frozen design's RTL, testbench, constraints and
layout scripts stay as they are and ``make`` still rebuilds the released
layouts. An ECO consists of a patch under ``eco/``, a list of the registers
whose next state it changes, the stage ``flow/cranefly_ptw/eco.tcl`` and a
sign-off configuration of its own. ``make eco1`` runs the steps of the
following table, each from the results of the one before.

===========  ========================================================
Step         Action
===========  ========================================================
Patch        The patch is applied to a copy of ``rtl/`` and ``tb/``
             in the build folder.
Resynthesis  The patched top is synthesized with the released
             synthesis script and constraints.
Cones        ``scripts/eco_cone.py`` takes the fan-in cone of each
             changed register's D pin from the new netlist. A cone
             ends at register and macro outputs, at cells that the
             RTL instantiates by name and at input ports, which all
             keep their names in the routed database.
Edit         The cones' cells and nets are created in the released
             top's 6_final database, each changed register's D pin
             is moved to its new cone, and the old cone is swept back
             to the cells that still drive something.
Drive        A new inverter that drives more than 16 pins takes the
             x4 drive. A buffer is put in front of the new loads of a
             net whose driver's slew on the placement estimate comes
             within 20% of the 320 ps limit, and of a new net with
             more than 16 loads.
Placement    Each new cell starts at the mean of the pins that it
             connects to. Every filler is lifted, every start cell is
             LOCKED while the new cells are legalized, and set PLACED
             again. The fillers are put back where no new cell
             stands.
Routing      The changed nets lose their wires and are routed by the
             incremental global route and detailed routing. Detailed
             routing must end with no violation.
Finish       Fill, supply connection, the database, DEF, netlist and
             SPEF are written as in the released finish, and the GDS
             is merged with the partition's.
===========  ========================================================

The scan chains, the clock tree and every start cell keep their places, and
the frozen check of the ECO's sign-off configuration proves it. The start
cells that the sweep removes are listed in the configuration's included file
``signoff/cranefly_ptw_eco1.removed.toml``, which ``scripts/eco_removed.py``
writes from the stage's record. The frozen check does not count filler cells.
The global router's reserve on each layer may be used by the new nets where
the cones sit; the stage then relies on detailed routing ending clean.

4.2 ECO 1 plan
--------------

ECO 1 adds the register ACK_PENDING and revision 2 of the ID (Cranefly-PTW
Interface, Section 9). In the RTL, ``ptw_ack_count`` brings out the 36 terms of
its completion check, gated by a non-zero count of broadcasts awaiting
completion, and ``ptw_cfg`` reads them at index 0x008. No port, no partition
logic and no register is added, because the register read is formed from
existing registers in the cycle in which the reply register is loaded. The
registers whose next state changes are the reply register's data bits 0 to 35
(ACK_PENDING, and the ID's bits 32 and 33) and its result bits 16 and 17, since
index 0x008 is no longer unknown. They are listed in
``eco/eco1_ack_pending/changed.txt``.

The plan was made on a trial of the stage on the release 1.2 build (run 18a)
and is given in the following table. The sign-off configuration's goals are
set from its bounds.

==========================  =============  ====================================
Figure                      Plan           Basis
==========================  =============  ====================================
Cone cells                  603            resynthesized netlist, 38 registers,
                                           329 boundary nets, 603 inner nets
Cells added                 at most 640    603 cone cells and up to 37 buffers
                                           (11 in run 18a)
Cells removed               209            old cone gates that nothing else
                                           reads, listed for the frozen check
Cells resized or moved      0              every start cell is locked
Nets rerouted               at most 2,000  1,182 nets changed by the stage and
                                           the neighbours that detailed routing
                                           moves (1,789 in all in run 18a)
Setup of the register read  +200 ps, SS    count_q, enable_q and awaiting_q to
                                           reply_data_q (+202.0 ps in run 18a)
Hold of the register read   +40 ps, FF     same class (+43.4 ps in run 18a)
Worst setup and hold        unchanged      the class is not the worst path
==========================  =============  ====================================

The cone is larger than the change itself, because flat resynthesis
restructures the whole read multiplexer and the cone of a changed register
copies all of it. A cone that stopped at nets of the old netlist with the same
function would be smaller, but would need a proof of each such net, which the
stage does not make.

4.3 ECO 1 result
----------------

The stage's first routed result, in the trial on release 1.2's build (run
18a), was judged against the plan before any sign-off, and three findings
changed the stage: the fillers are lifted and put back as a whole, the new
inverters and heavily loaded nets get drive, and no design-wide repair runs
(run 18's record). The release run, run 19, gave the trial's figures again.
They are given in the following table against the plan.

==========================  =============  ==================================================
Figure                      Plan           Run 19
==========================  =============  ==================================================
Cone cells                  603            603
Cells added                 at most 640    614 (603 and 11 buffers)
Cells removed               209            209
Cells resized or moved      0              0 and 0
Nets rerouted               at most 2,000  1,789 (1,182 changed by the stage)
Setup of the register read  +200 ps, SS    +220.9 ps, all paths +148.3 ps (sign-off's netlist
                                           and parasitics, OpenROAD)
Hold of the register read   +40 ps, FF     +50.5 ps, all paths +43.2 ps
Worst setup and hold        unchanged      +67.5 ps and +12.1 ps
Stage time, four threads    not planned    47 s
==========================  =============  ==================================================

The counts are the sign-off command's frozen figures, and the slacks are those
of the ECO top's sign-off. The register read is timed by ``make
measure-read-path`` on each sign-off run's netlist and parasitics. On the ECO
top the paths from the acknowledgment counters, the port enables and the
shootdown tracker into the reply register read +220.9 ps at SS and +50.5 ps at
FF. Over every path into the class's registers the worst setup slack is +148.3
ps, from the request header's register index through the new read multiplexer,
which the plan did not give; release 1.2's same registers read +247.6 ps.
Neither is the top's worst path.


4.4 Port buffers on the routed top
----------------------------------

The top's clock-tree stage gives every input port one buffer, and the setup
repair after it may take a port's buffer out while it buffers the port's
loads again. In release 1.4's release run (run 21) this left req2_data[40]
driving the XOR gate of a request pool's arrival logic directly, and the
sign-off command's electrical check failed both tops on it. The top's finish
stage therefore repairs it on the routed database before the fill: it finds
every input port that drives a standard cell other than a buffer, puts those
loads behind a new buffer of the cell that the other port buffers use,
placed at the middle of the loads, legalizes with every other cell locked,
and routes the changed nets incrementally. At the loads the buffer drives a
short wire and the port's driver keeps the long one; a buffer beside the pin
drove the long wire and cost the path 82 ps at the slow corner. On run 21's
routed base top the stage added one buffer, routed two nets with no
violation and left the layout's final slack unchanged, and the sign-off
command's electrical and slack checks then passed on both tops, at +55.1 ps
and +56.9 ps setup and +11.3 ps hold (run 21's record, Section 2). ECO 1
starts from the repaired base, so its frozen check compares against it.
The buffer and its net are named after the port with every character other
than a letter, digit or underscore made an underscore
(``req2_data_40__port_buffer``). Named with the port's brackets, as in the
second release run, run 22, the instance stood unescaped in the DEF and
escaped in the extracted SPEF, the extraction left the port's two nets
without parasitics, and the sign-off command's parasitics, power and ir
checks failed on both tops. On a copy of run 22's build with the plain name, the
parasitics, power, ir, electrical, slack and lvs checks passed on the base
top, at +46.2 ps setup and +11.3 ps hold (run 22's record, Section 2): with
the port's two nets extracted, the port's path reads 8.9 ps less than the
+55.1 ps that run 21's trial and run 22 gave without their parasitics, so
the buffer costs the path 11.8 ps against the base top of run 21. In
release 1.4's release run, run 23, the stage again buffered req2_data[40]
alone, and the whole sign-off of both tops gave SIGNOFF PASS.

4.5 ECO 1 on the tops of releases 1.4 and 1.5
---------------------------------------------

Release 1.4's base top is a new layout, since synthesis reads the pointer
bound (Section 5). The same patch and the same stage ran on it unchanged: the
stage copies the cones of the 38 changed registers from the resynthesized
netlist, whichever start it is given, so the new base needed no change of
the stage, and only the list of removed start cells was written again by
``scripts/eco_removed.py`` from the stage's record. Its figures in the
release run, run 23, are given in the following table against the plan and
run 19. Release 1.5's base top is a new layout again, from the mended RTL,
and the patch carries the mended acknowledgment counter. The stage ran
unchanged, and ``make eco1-removed`` wrote the list of removed start cells
from the stage's record on the new top; its figures in run 27 stand in the
last column.

==========================  =============  ==============================  ==============================  ==============================
Figure                      Plan           Run 19                          Run 23                          Run 27
==========================  =============  ==============================  ==============================  ==============================
Cone cells                  603            603                             576                             627
Cells added                 at most 640    614                             586                             638
Cells removed               209            209                             203                             201
Cells resized or moved      0              0 and 0                         0 and 0                         0 and 0
Nets rerouted               at most 2,000  1,789                           1,525                           1,541
Setup of the register read  +200 ps, SS    +220.9 ps, all paths +148.3 ps  +293.4 ps, all paths +206.2 ps  +254.8 ps, all paths +175.5 ps
Hold of the register read   +40 ps, FF     +50.5 ps, all paths +43.2 ps    +46.1 ps, all paths +28.9 ps    +56.1 ps, all paths +42.1 ps
Worst setup and hold        unchanged      +67.5 ps and +12.1 ps           +48.0 ps and +11.3 ps           +53.6 ps and +11.3 ps
==========================  =============  ==============================  ==============================  ==============================

The counts are the sign-off command's frozen figures and the slacks those of
the ECO top's sign-off; the register read is ``make measure-read-path`` on
the ECO top's sign-off netlist and parasitics. The patched top's synthesis
also reads the pointer bound, so its cones are smaller than release 1.3's.
On release 1.5's top the mended counter's logic enlarges the cones of the
read multiplexer, and the stage adds 638 cells against the plan's 640.


5 Clock structure
=================

The clock structure of both levels is given in the Cranefly-PTW
Specification, Section 9. This section derives its figures, records the
structures that were tried, and defines how the clock figures are measured.

5.1 Buffered wire delay
-----------------------

The delay of a buffered clock wire on this kit is measured by ``make
measure-clock-wire`` (``scripts/clock_wire_delay.tcl``). A straight chain of
14 equal buffers is placed at an even pitch and timed at the slow corner with
one layer's resistance and capacitance from the level's own wire set-up, and
the delay of the middle six stages over their length is the figure. A last
buffer driving 16 scan flops in a square of 12 um gives the leaf stage. The
least delay per um of each cell and layer is given in the following table, at
the pitch that gives it with a slew of at most 60 ps.

============  ===================  ======  =========  ==========  =========
Level         Cell                 Layer   Pitch, um  ps per um   Leaf, ps
============  ===================  ======  =========  ==========  =========
ptw_slice     BUFx12_ASAP7_75t_L   M6      120        0.414       54.9
ptw_slice     BUFx12f_ASAP7_75t_L  M6      120        0.346       39.6
ptw_slice     BUFx12f_ASAP7_75t_L  M5      120        0.400
cranefly_ptw  BUFx12_ASAP7_75t_L   M7      120        0.443       61.6
cranefly_ptw  BUFx12f_ASAP7_75t_L  M7      120        0.372       43.8
cranefly_ptw  BUFx12f_ASAP7_75t_L  M6      120        0.400
============  ===================  ======  =========  ==========  =========

BUFx12f is 16% faster a um than BUFx12 on every layer, so the top's trunk
uses it. The set-up's clock cells (Section 1.4) remain those of the trees
that the tree builder grows.

5.2 Least insertion
-------------------

The least insertion that a floorplan allows is the Manhattan path from the
clock pin to the farthest sink group, horizontal legs on M6 and vertical legs
on M5 (partition) or M7 (top) at the delays of Section 5.1, plus one leaf
stage. At the top the partition's internal insertion is added to the path to
its pin. The figures at the slow corner are given in the following table.

=========================================  ============  ========  =============
Path                                       Legs, um      Wire, ps  Least, ps
=========================================  ============  ========  =============
Partition pin (y = 101.0 um) to its        123.9, 18.8   50.4      90.0
farthest register (123.9, 119.7)
Partition pin at y = 61.1 um to the same   123.9, 58.6   66.3      105.9
register
Top pin to u_slice0's pin (145.6, 526.8),  145.6, 251.6  151.8     312.5
plus its internal insertion's midpoint
Top pin to the top's farthest register     142.3, 261.6  154.2     198.0
(142.3, 13.6)
=========================================  ============  ========  =============

The farthest registers were found by query on the placed databases of
release 1.3's build. Most registers of both levels sit behind a clock gate,
whose own leaf tree adds the gate (23.5 ps) and a second leaf stage. With
them the partition's least insertion is 153.1 ps, against the 145.9 to
175.4 ps (midpoint 160.7 ps) of its view in release 1.3, and the top's own
registers need 265.3 ps. At the top the partitions set the least insertion,
312.5 ps, and the target for the mean arrival at the top's port registers is
10% above it, 343.8 ps.

A partition pin at the middle of the west edge (y = 61.1 um) would move the
north pair of partition pins 39.9 um nearer to the top's clock pin and the
south pair as much farther, so the longest path falls from 397.2 to
357.5 um, 14.8 ps. It adds 15.9 ps to the partition's least insertion. On the
layout the partition lost more: with the pin at y = 61.12 um its view read
179.8 to 210.5 ps, a midpoint 34.5 ps later, since the builder's tree then
starts with a 40 um climb beside the first SRAM's pins, where its first
levels were placed west of the macro. The pin therefore stays in the
register band: at y = 101.0 um on release 1.4's layout, and at 97.55 um
where the pin placer put it on release 1.5's.

5.3 Targets
-----------

The targets of release 1.4's clock work are given in the following table
with release 1.3's figures (run 19), those of release 1.4's release run (run
23, from commit a7e5502) and those of release 1.5's (run 27, from commit
443d149). Release 1.4's first release run, run 21, gave run 23's clock
figures, with ECO top slack of +59.8 and +11.3 ps before the port buffer
repair (Section 4.4). The adopted structure is release 1.3's builder trees
(Section 5.4), on the top that the pointer bound of the Specification,
Section 9.4, gives; the port buffer repair touches no clock net.

=============================================  ================  ================  ================  ================
Figure                                         Release 1.3, run  Target            Run 23            Run 27
                                               19
=============================================  ================  ================  ================  ================
Partition clock pin                            y = 101.0 um      the plan's place  y = 101.0 um      y = 97.55 um,
                                                                                                     the pin placer's
core_clk mean arrival, top port registers, SS  394.1 ps          at most 343.8     360.8 ps          376.8 ps
                                                                 ps, and below
                                                                 391.0 ps
Skew of the top's own core_clk registers, SS   29.7 ps, derated  30 ps or less     45.5 ps, derated  27.6 ps, derated
                                               84.1 ps                             95.1 ps           81.5 ps
fabric_clk delay cells at its root             8 and the root    fewer, or the     8 and the root    9 and the root
                                               cell              plan's reason     cell              cell
Setup and hold slack, each level               slice             not lower         slice             slice
                                               +74.4/+12.9, ECO                    +74.4/+12.9, ECO  +73.6/+13.5, ECO
                                               top +67.5/+12.1                     top +48.0/+11.3   top +53.6/+11.3
Hold buffers                                   top 1,203, slice  not more          ECO top 1,351,    ECO top 1,302,
                                               356                                 slice 356         slice 440
Longest core_clk scan chain                    1,510 flops       unchanged         1,510 flops       1,511 flops
=============================================  ================  ================  ================  ================

On release 1.5's top, a new layout of the mended netlist with the same
structure, the port registers are reached 16.0 ps later than on release
1.4's and the skew is 17.9 ps narrower, within its target. The partition's
pin stands 3.45 um lower, and its registers are reached 7.2 ps later at the
slow corner; it needs 84 more hold buffers, 359 of its 440 on paths from its
ports. The mends move no clock structure, so these figures are the spread
that a new netlist gives the builder's trees, as run 20 found for the top.

On the pointer bound's top the builder's tree reaches the port registers about
33 ps sooner than on release 1.3's at the slow corner, with no change of
structure, which meets the second half of the arrival target but not the
first, and spreads the top's registers about 16 ps wider, which misses the
skew target. The partition pins are reached about 22 ps sooner. The slack and
hold buffer losses are those of the pointer bound's new netlist (Cranefly-PTW
Runs, run 20, Section 5) and of the port buffer repair, which costs the port's
path 11.8 ps of setup (Section 4.4). The three trunk structures of Section 5.4
are the attempts that the release's rule asks for; none met the arrival target
without a loss elsewhere, so the release keeps the builder's trees, and the
limit is recorded in Section 5.4.

5.4 Trials
----------

Each structure was judged at the clock-tree stage against release 1.3's
build, by its own arrival report and ``make measure-clocks-stage``, and the
top's were taken through routing. The partition's trials kept the pin at the
middle of the west edge, where the builder's own tree gives a mean register
arrival of 215.0 ps at the clock-tree stage (slow corner, the stage's
estimate). Their means are given in the following table.

=============================================================  ==================
Partition structure                                            Mean arrival, ps
=============================================================  ==================
Builder's tree from the pin                                    215.0
Builder's tree, clock gates moved to their registers' middle   212.5
Root cell, trunk to the band's middle, four taps, separate     329.7
trees for taps and gates in one build
As above, the gates' trees built first                         296.6
As above, gates moved to their registers                       270.8 (balanced
                                                               282.7)
Root cell feeding one tap at the band's middle                 234.3
Root cell, the builder's tree below it, gates first, with the  267.8
set-up's clock cells alone
=============================================================  ==================

A tree built on a named net balances the gates' trees against the rest only
coarsely, and the tap or root cell ahead of the builder's own root adds a
stage. When the builder grows named nets it also takes its cluster buffers
from every library (289 SLVT buffers in one trial, 204.3 ps) unless the other
buffers are barred. No scripted structure came near the builder's tree, so
the partition keeps it.

At the top a trunk of BUFx12f cells was built by script from the clock pin
east along its row on M6 to 4 um west of the partition column, then north and
south on M7 to the middle of each pair of partition pins, from where two
strokes of equal length reach the pins. The builder grew the top's registers'
tree with the partitions off the net, and delay cells (BUFx4) at the start of
the early branch balanced the two. Three balances were tried, and their
figures are given in the following table against release 1.3's build.

===============================  ===========  ===========  ===========  ===========
Figure                           Release 1.3  A            B            C
===============================  ===========  ===========  ===========  ===========
Balance                          builder      partitions'  midpoint,    midpoint,
                                              latest, SS   SS           SS and FF
Port registers' mean, SS, stage  408.1 ps     380.4 ps     356.3 ps     380.5 ps
Partition pins, SS, stage        228.7 ps     188.9 ps     189.0 ps     201.0 ps
Final setup, layout, slow        +65.6 ps     +60.1 ps     +57.0 ps     +47.3 ps
Final hold, layout, fast         +12.0 ps     +7.5 ps      +10.8 ps     +10.0 ps
Hold buffers, final DEF          1,203        1,602        1,431        1,504
fabric_clk delay cells           8            8            7            8
===============================  ===========  ===========  ===========  ===========

Every balance shortened the insertion and lost slack and hold buffers. The
hold buffers that grew are on the top's own paths between registers of one
clock (417 against 235 in B), where the clock reconvergence credit fell from
17.5 to 12.7 ps (``make measure-hold-buffers``): grown apart from the
partitions, the top's tree shares a shorter path between registers. B also
left the partitions 18 ps late at the fast corner, since its trunk is mostly
wire and the builder's tree mostly cells, and C, which balanced the two
corners' mean, gave back most of the gain. None was adopted, and the top
keeps the builder's tree of release 1.3. The code of the trials is in the
repository's history.

5.5 Clock figures
-----------------

The clock figures of both levels are measured from each level's sign-off run
by ``make measure-clocks``, so that a clock structure is compared with the
signed-off design on the same terms. One OpenROAD session for each level and
corner reads the run's layout database, its extracted parasitics of that
corner and its Liberty copies, with the kit's Liberty of the corner and, at
the top, the partition's abstract and timing view of the corner. The
constraints are read in mode func with propagated clocks, and
``scripts/clock_figures.py`` collects the sessions into one report with one
line for each figure.

``make measure-clocks-stage LEVEL=cranefly_ptw STAGE=4_cts`` measures the
same figures on a clock-tree or global-route database at the slow and fast
corners, with the flow's wire RC and the stage's own estimate. The layout
tool runs these sessions, because only it reads the stages' databases. On
the partition's routed DEF with the flow's extraction, its figures agree with
OpenROAD's within 0.5 ps. A session fails, and the report with it, when an
input is missing, the constraints define no clock on a port, a clock pin of a
register, SRAM or partition has no propagated clock, a clock reaches no
register on a data port, a clock net is only partly routed, or a line cannot
be read. ``make measure-clocks-bad`` cuts one register's clock pin from its
leaf net in the routed partition, and both the session and the report must
refuse it.

The figures are defined in the following table. An arrival is that of the
clock's rising edge at the clock pin of a sink, midway between its early and
late arrival with the 5% derate of the constraints, which is how sign-off
counts its mean clock arrival.

============================  ==================================================
Figure                        Definition
============================  ==================================================
Insertion                     Minimum, mean and maximum arrival at the clock
                              pins of the level's own registers, and separately
                              at the SRAMs' and the partitions' clock pins.
                              Clock gates are tree cells, not sinks.
Port registers' mean arrival  Mean arrival at the registers on which a path
                              from a data input port ends or a path to a data
                              output port starts, found by fanout and fanin
                              queries from the ports. Clock, reset and scan
                              ports are left out, as in the budgets of the
                              Cranefly-PTW Integration Notes, Section 6.1.
Skew                          Spread of the own registers' arrivals without
                              derates, and the latest late arrival less the
                              earliest early arrival with the 5% derate.
Tree cells                    Cells on the clock nets between the clock port
                              and the registers, SRAMs and partitions, counted
                              by master, clock gates included.
Delay cells                   Tree cells named fabric_clk_delay* at the
                              fabric_clk root.
Clock wire length             Routed length of the nets between clock port and
                              sinks; at the stages the global routes' length
                              or the spanning tree of each net's pins.
Clock power                   Workload power of the tree cells in sign-off's
                              instance table at the typical corner, and its
                              share of the level's sign-off power.
============================  ==================================================

Sign-off's mean clock arrival, from which the port budgets count, is the mean
over all registers of a clock, not over the port registers: at release 1.3's
top at the slow corner it is 391.1 ps for core_clk, where the port registers'
mean is 394.1 ps, and 384.8 ps for fabric_clk, where the port registers'
mean is 378.1 ps (run 19). Early and late arrivals differ by about 6% even
without derates, because each propagates its own slew, so the skew without
derates is also taken on midway arrivals. The clock power holds the internal
and leakage power of the tree cells and the switching power of the nets that
they drive. It leaves out the clock pins' internal power in registers and
SRAMs, which sign-off counts as sequential and macro power, and the net from
the clock port to the first tree cell, which no cell drives.
