=========================================
Run 02: top level timing and size closure
=========================================

1 Cause
=======

Run 01 left the top level at 49,557 logic cells against the specification's
45,000 for the synthesized netlist, and its pool allocation missed the clock
by 439 ps with ideal clocks. The allocation searched the free list and linked
the new entry into its order list in one cycle. The head registers were
refilled one cycle after a grant, so one list could not be granted twice in a
row, and the pools needed 56 entries to make up for that bubble.

2 Fix
=====

The next free entry is now held ready in a register and reloaded by a search
in groups of eight. A list whose head register is refilling offers the entry
being read in that cycle, so a list can be granted in consecutive cycles and
44 pool entries (48 requests a port) hold the throughput. The response
buffers went from 10 entries to 7 with 8 reservations, which is exactly one
grant a cycle a port. The response data register was put behind a clock gate,
and duplicated command registers in the configuration unit were removed.

3 Results
=========

The figures before and after are given in the following table. Throughput is
from a cycle-accurate simulation of the top RTL with a behavioural slice that
keeps the lane timing, every port sending every cycle to a random slice.

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
Logic cells                            49,557       45,983
Registers                              24,304       21,036
Worst slack, ideal clocks              -439 ps      -47.7 ps
Slack in the synthesis estimate        -62 ps       +1 ps
Throughput, 200,000 cycles             3.9639       3.9646
Throughput, 20,000-cycle window        3.9516       3.9508
Hit latency                            8 cycles     8 cycles
=====================================  ===========  ===========

4 Open
======

The top is 983 logic cells over the 45,000 of the specification and stands in
``signoff/pending``. The remaining worst paths are the pool read into the
request crossbar register and the invalidation register to its pin, each a
few picoseconds above zero in the synthesis estimate.
