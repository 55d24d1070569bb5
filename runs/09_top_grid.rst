=====================================================
Run 09: top grid for the partitions' supply pins
=====================================================

1 Cause
=======

Run 08 left the top's static drop on VDD at 2.14% against its share of 2%, at
u_slice1 (209.3, 330.2 um). The drop analysis draws each partition copy's
current at the middle of every M6 supply pin of its abstract (22 pins, each
123.12 um long), so the whole 35 mA of a copy reaches the grid through those
pins' middles. The currents of run 08's drop report were read along the path
from the worst node back to the bumps, with each segment priced at the kit's
sheet resistance.

================================================  ===========  =========
Segment                                           Current      Drop
================================================  ===========  =========
M6 pin, middle to the nearest M7 strap (1.3 um)   1.2-1.8 mA   2-3 mV
M6 pin, from the next strap (9.5 um away)         0.4-0.5 mA   4-6 mV
M7 strap to the M8 crossing (up to 6 um)          0.6 mA       1.8 mV
M8 to the M9 straps (12 um)                       0.6-0.9 mA   1.5-1.8 mV
V6, V7 and V8 stacks                              1.4 mA       under 0.5 mV
================================================  ===========  =========

The drop built up on the partitions' own M6 pins, between the top's M7 straps
on a 10.8 um pitch and the pins' middles, and on M8 between straps 12 um
apart. The vias were not a cause (28 cuts from M6 to M7). The top's M9 grid
also left six VDD bump sites on the east column unfed, since no VDD strap of
the 12 um pitch lay under them (28 VDD sites against 33 VSS).

2 Change
========

- The partitions get their own M7 straps on a 5.4 um pitch, a VSS and VDD pair
  0.544 um either side of the middle of their supply pins, with V6 and V7 to
  M6 and M8 (``flow/cranefly_ptw/pdn.tcl``).
- M8 and M9 straps stand on a 6 um pitch for each net, so that every bump pad
  covers two or three straps of its net; all 33 sites of each net are fed.
- The spine's M7 stays on 10.8 um. M8 and M9 carry no signals.

Over the die, the global router's M7 capacity fell from 3,596,907 to 3,387,020
tracks (5.8%), all of it over the partitions, where the top routes few
signals. M7 use after global routing was 7.5% of the capacity, and the route
had no overflow and no violations.

3 Result
========

The top was rebuilt on the run 08 partition (``make place-top gds-top``), and
the sign-off command ran the checks that the grid touches on it. Before the
top's run, the partition had a whole run of its own on the same GDS, which
the top's power check takes (partition power 24.58 mW, SIGNOFF PASS). The GDS
merge now writes no time stamps, without which the partition's run did not
match a rebuilt GDS and a partial top run read 23 mW.

.. code-block:: text

   PASS  power        4 of 4 items passed, 469 s
           note: each ptw_slice counts with the 24.58 mW of its own run
   Net              : VDD
   Total power      : 1.22e-01 W
   Worstcase IR drop: 5.68e-03 V
   Percentage drop  : 0.81 %
   PASS  lvs          7 of 7 items passed, 600 s
   PASS  drc          3 of 3 items passed, 1201 s

=====================================  ===============  =====================
Figure                                 Run 08           Run 09
=====================================  ===============  =====================
Power read by the drop analysis        121.6 mW         121.6 mW
Static drop, VDD                       2.14%            0.81%
Worst node                             u_slice1 middle  u_slice1 middle
Worst VDD node outside the partitions  0.86%            0.53%, context SRAM
Flow's setup slack after routing       +28.1 ps         +25.1 ps
Router violations, DRC, LVS            0, pass, pass    0, pass, pass
=====================================  ===============  =====================

The VSS drop and the checks of slack, clocks, grid and routing of this run
were stopped unfinished when the release run began, so they are not
recorded here; the release run judges both rails and every check. The top's
placement and clock-tree changes of the same commits were also in this
layout, so its flow slack is not the grid's alone.
