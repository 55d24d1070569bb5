=========================================
Run 05: shootdown faults found by the bench
=========================================

1 Diagnosis
===========

Run 04 left three bench runs failing with hits after a context shootdown.
Two faults in the slice caused them, and neither was in the response drain
or the invalidation pass, which were traced cycle by cycle and found right.

A walker that had answered every request but had not yet filled was dropped
by the next shootdown covering its page, and it restarted. The restarted walk
then filled the page with no request pending. In backpressure seed 8, slice 3
walker 5 (context 2, page bbc76f2b7) last answered at cycle 2437, was dropped
by shootdown 7, filled again, and a request at cycle 5486 hit the new line.
The data came from the new tables, but the bench rightly takes a line that
nobody asked for after a shootdown as stale.

The slice also held every fill back for the whole of every shootdown, and the
invalidation pass took every free slot ahead of fills. A context pass takes
about 800 cycles, so finished walkers could not retire and waiting misses got
no walker. The longest wait of a request for a walker was 6,248 cycles.

2 Fix
=====

A dropped walk with no waiter left now ends instead of restarting. During a
shootdown only a fill whose page the shootdown covers, or a fill to a set
that the pass has not finished, is held back, and fills take turns with the
pass at the free slots.

3 Results
=========

The figures before and after are given in the following table.

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
Bench runs passing                     8 of 11      11 of 11
Further seeds passing (136 runs)       102          136
Longest wait for a walker              6,248        1,455
Workload, translations a cycle         3.9687       3.9687
Slice cells, flow synthesis            11,337       11,781
Slice worst slack, ideal clocks        -150 ps      -117 ps
=====================================  ===========  ===========

4 Open
======

A walk whose last waiter is answered in the very cycle of its drop still
restarts once; its data comes from the new tables. The slice pipeline's
Murphi model was not updated for the set-by-set fill hold.
