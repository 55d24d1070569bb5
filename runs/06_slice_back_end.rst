=================================
Run 06: partition to routed GDS
=================================

1 Results
=========

The slice was taken from the netlist of run 05 through the clock tree,
global and detailed routing, fill and the GDS merge, and the sign-off
command's slack, electrical, clocks, placement and routing checks were run
on it. Slack at each stage is given in the following table, in ps.

=================================  ==========  =========  ==========  =========
Stage                              Slow setup  Slow hold  Fast setup  Fast hold
=================================  ==========  =========  ==========  =========
Placement, ideal clocks            47.2        \-         \-          \-
Clock tree, before repair          -7.6        -34.7      216.6       -23.1
Clock tree, after repair           45.3        29.0       223.2       15.0
Global route, after repair         34.6        30.6       252.2       15.0
Final, flow's extraction           48.3        18.7       263.1       8.5
Sign-off                           57.4        18.4       273.2       12.0
=================================  ==========  =========  ==========  =========

Global routing had no overflow and the router left no violation. At
sign-off the clock skew was 16 ps, the port skew 8 ps, the clock slew 24 ps
and the insertion 191 ps.

2 Fixes from the reports
========================

The first sign-off failed the port-buffer item on nine inputs that feed logic
ahead of their register, so the clock-tree stage now buffers every input.
After the RTL rebuild 71 scan-enable pins had 334 ps of slew against 320,
which the flow did not see because scan_en is a constant in its timing; the
tree is now repaired with the constant lifted. Hold at sign-off was 2.5 ps
against the block's 5 ps flat-timing allowance, so the hold margin went from
10 to 15 ps. A global route that ends with overflow now stops the run.

3 Not checked
=============

drc, lvs, grid, ir and a whole sign-off run were not run. About 1,500 hold
buffers were added, most on inputs with a minimum delay of 0. The SRAMs are
empty cells in the GDS, as the kit has no layout for them.
