=====================================================
Run 13: hold recovery and balanced chains, by causes
=====================================================

1 Runs
======

Run 12 classed release 1.0's hold buffers by the paths that they delay. Run
13 is four builds of both levels from the same checkout, each
with one more of the fixes below, so that every fix is measured on its own.
Each was built with ``make gds-top views-slice`` at the default thread count
of 4, since the top's repairs differ with the thread count. Hold buffers are
counted by the names that the hold repair gives them (``hold`` and a number)
in the final DEF, and placed cells leave out fill, decap, taps and macros.

==============  ============================================================
Build           Fixes
==============  ============================================================
run 11          release 1.0, rebuilt from a clean checkout of 05b95e6
13a             chains stitched again along the built clock tree
13b             13a, and the hold repair held to the set-up's hold-fix list
13c             13b, and the fabric tree delayed to the core tree
13d             13a and 13c without the hold-fix list, as a control
==============  ============================================================

2 Fixes
=======

2.1 Chains along the clock tree
-------------------------------

The chains were stitched at placement by a snake over the flops' places,
before the tree existed. Run 12 found that scan links across a clock gate
held 9,263 of the top's 11,994 hold buffers and 1,037 of the partition's
1,423. Each queue entry and walker has its own clock gate, so two flops next
to each other on a chain had clock paths that split above both gates. The
timer gave back 16.4 ps of the top's 31.9 ps of skew on such a link as common
path, and charged 9.1 ps of the rest as derate. Only 20% of the top's links
joined two flops on one leaf net.

The clock-tree stage of both levels now stitches the chains again once the
tree is built. The flops of a clock are taken in a walk of the tree: all the
flops of one leaf net in a row, on the shortest open path found from the
nearest one, and the branches of each tree cell in turn, the nearest first.
The chains keep their ports, clocks and lengths. Buffers that repair had put
on the old links are removed, and the stage's design repair buffers the new
ones. At the top, 91% of the links now join flops of one leaf net, and the
rest mostly join sibling leaves. The scan wires grew from 41.5 mm to 74.7 mm
at the top, 4% of its signal wire.

2.2 Hold-fix list
-----------------

The technology set-up now chooses the hold-fix cells from the fast-corner
Liberty, where hold binds: the buffers that the don't-use list allows, ranked
by intrinsic delay for their area, and those within a tenth of the best. These
are BUFx4_ASAP7_75t_R at 180.7 ps/um2 and BUFx2_ASAP7_75t_R at 179.9 ps/um2.
The next, BUFx4_ASAP7_75t_L, gives 154.4 ps/um2. The kit bars its own delay
cells (HB1xp67 to HB4xp67), which would give up to 423 ps/um2, and the set-up
only tightens the kit. Every hold repair of both levels bars every other
buffer for its call. The setup repair that follows may still resize a hold
buffer: 24 of the top's 1,379 ended as BUFx2_ASAP7_75t_L or BUFx3_ASAP7_75t_SL.

2.3 Fabric tree delayed to the core tree
----------------------------------------

Mode shift clocks core_clk and fabric_clk in phase. The fabric tree reached
its registers at 192 to 212 ps, the core tree at 212 to 420 ps, so every path
from a fabric register to a core register (the AXI4 read FIFO's words and
pointers into the core side's synchronizers and read logic) missed hold in
shift by up to the difference. The worst was the synchronizer stage
``u_axi_rd.u_ar_fifo.u_sync_to_write.stage1[0]`` at -147.9 ps before repair.
The top's clock-tree stage now inserts tree cells (BUFx4_ASAP7_75t_L) at the
fabric root until the mean register arrival of fabric_clk at the slow corner
lies within 8 ps of core_clk's. Nine cells closed a gap of 190 ps. Mode func
is unaffected: the clocks are asynchronous there and the fabric ports'
budgets count from the mean arrival.

3 Results
=========

The hold buffers of each build are given in the following table, with the
top's flow figures after routing and extraction (``slack 6_final``).

==============  =========  =========  ========  ========  ==============  ==============
Build           Partition  Top, CTS   Top, GR   Top, all  Top setup, SS   Top hold, FF
==============  =========  =========  ========  ========  ==============  ==============
run 11          1,423      5,508      6,486     11,994    +59.5 ps        +6.3 ps
13a             358        1,931      1,778     3,709     +62.8 ps        +11.2 ps
13b             356        2,048      1,239     3,287     +46.9 ps        +11.6 ps
13c             356        902        477       1,379     +65.6 ps        +12.7 ps
13d             358        899        614       1,513     +48.2 ps        +11.2 ps
==============  =========  =========  ========  ========  ==============  ==============

The chains along the tree removed 8,285 of the top's buffers and 1,065 of the
partition's. The delayed fabric tree removed 1,908 more at the top, and the
hold-fix list 134 at the top and two in the partition. Build 13c is the
layout of the release before the corridor to the keep-out was added. It has
2,803 hold buffers in all (1,379 at the top and 356 in each partition), 16%
of run 11's 17,686, and 118,054 placed cells against 129,522. The partition's 356 is exactly a
quarter of its 1,423, so its target is met with no room.

The partition's remaining hold buffers sit mostly on its input ports:
fill_data (121), in_data (98) and sd_data (67). Their constraints give a
minimum input delay of 0 from the registers' mean clock arrival, so an input
register clocked after the mean needs the difference in buffers. The top's
remaining ones are split between the configuration and request data inputs
(358 and 359), functional paths from registers (237 straight from a flop, and
about 300 through logic) and paths out of the partitions (52). Of the top's
1,379, 1,109 end at D pins and 50 at SI pins.

The chains are given in the following table. The longest of the 22 core_clk
chains is 1,510 flops, 0.1% over their mean of 1,508.5, and a pattern now
takes 1,510 shift cycles instead of 3,252.

==============  ====================================  =============  =============
Scan bits       Chain                                 Run 11 flops   Build 13c
==============  ====================================  =============  =============
[4k+3:4k]       partition copy k, then top flops      855           1,508 (855 + 653)
[21:16]         top flops                             3,250 to 3,252  1,509 to 1,510
[23:22]         fabric_clk flops of the top           501            501
==============  ====================================  =============  =============

4 What the builds leave open
============================

- The tree builder bounds its own skew estimate (23.1 ps at the top, 13.6 ps
  in the partition), while the timer puts the registers 88.3 ps and 41.8 ps
  apart with the derate. At the top's insertion of about 400 ps, the 5% derate
  on a path that two registers share only at the root is 40 ps alone, so the
  bound of 40 ps cannot hold for what the timer sees. The chains now share
  the longest clock path that the tree gives, which is where the bound
  mattered.
- The top's insertion was not shortened. It is set by the partitions' own
  insertion of 177 to 190 ps and the trunk of about 212 ps from the root to
  their clock pins, so it needs a shorter partition tree. That is left open.
- Gated and ungated subtrees were not balanced further. The remaining hold
  buffers are not on links between them.
- Only the flow's own figures are given here; the sign-off figures of the
  release layout are in the release record.
