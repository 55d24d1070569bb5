==================================
Run 04: first testbench run on RTL
==================================

1 Results
=========

The eleven runs of the testbench were built in Verilator on the RTL of run
02. Eight passed. The sustained workload gave 3.9687 translations a cycle
over 20,000 cycles and a hit latency of 8 cycles. An earlier window of 2,400
cycles had read 3.940, so the window was lengthened, because at full load
the figure varies by about 0.01 over a few thousand cycles.

2 Failures
==========

Three runs failed on the same kind of event. In backpressure seed 8,
context shootdown 7 (context 2) was sent at cycle 2567 and broadcast at 4702.
At cycle 5495 a request for a page of context 2, accepted at cycle 5486, hit
in 9 cycles, though no request for that page had arrived since cycle 2567.
In shootdown seed 4 a hit for context 1 came back at cycle 5097, after the
broadcast of the context shootdown for context 1, for a request accepted at
cycle 825. Some requests also took over 4,000 cycles under load, which points
at a miss kept from a walker.

3 Next
======

The failures are design faults and are being traced in the slice's context
sweep, its forced misses and the top's response drain. They stand as listed
misses in ``signoff/pending`` until fixed.
