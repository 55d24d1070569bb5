=====================================
Run 03: first placement of both levels
=====================================

1 Partition
===========

The slice was placed from the netlist of run 02's flow (11,265 cells, 3,418
scan flops after the swap). The SRAM row sets the core's width, so the core
is 123.1 um wide and 117.5 um high at 54.0% starting utilization, and the
slots between the SRAMs are 14.06 um. The figures at each stage are given in
the following table (slow corner, ideal clocks, placement parasitics).

==============================  ===========  ======  =========
Stage                           WNS          TNS     Overflow
==============================  ===========  ======  =========
Global placement                +53 ps       0       none
Chains, repair, legal place     +31 ps       0       0 at global route
==============================  ===========  ======  =========

The tightest global-route cell was at 103% of its capacity, at (70.7, 103.7)
um, north of the SRAM row where the way select meets the hit register.

2 Top level
===========

The top was placed with the slice's provisional views from its placement.
The die is 274.75 um by 549.50 um, the channels are 35.3, 11.0 and 11.0 um,
and the keep-out stands in the wide channel. Starting utilization was 50.4%.
Worst slack was -30.9 ps after global placement and -32.2 ps after repair
(TNS -58 ps), with no global-route overflow.

In this run every register on a partition pin was held, during global
placement, to a band of the spine beside its partition. That put the request
crossbar registers 200 to 450 um from the pools that feed them, so the wire
fell into cycle 1 together with the matching. The specification's hit path
has the wire in cycle 2, so the band now leaves the request lane out and the
request crossbar registers stay at the port end.

3 Not checked
=============

No clock tree, routing or extraction. The top's partition views were written
from a placed partition.
