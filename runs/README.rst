====
Runs
====

1 Table of runs
===============

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at the slow corner on core_clk, in ps; overflow is the
global router's; area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 9 9 9 9 8 16

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 02
     - cranefly_ptw
     - synthesis, ideal clocks
     - -47.7
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 03
     - ptw_slice
     - placement
     - +31
     - \-
     - \-
     - 0
     - \-
     - \-
   * - 03
     - cranefly_ptw
     - placement
     - -32.2
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 06
     - ptw_slice
     - sign-off, partial
     - +57.4
     - 0
     - +12.0
     - 0
     - not run
     - \-
   * - 07
     - ptw_slice
     - whole sign-off
     - +57.6
     - 0
     - +10.5
     - 0
     - 0
     - 2,388
   * - 07
     - cranefly_ptw
     - whole sign-off, first layout
     - \-
     - \-
     - -143.9 (shift)
     - 0
     - overlap of u_slice1
     - \-
   * - 08
     - ptw_slice
     - whole sign-off, PASS
     - +57.6
     - 0
     - +10.5
     - 0
     - 0
     - 2,388
   * - 08
     - cranefly_ptw
     - whole sign-off, ir open
     - +39.9
     - 0
     - +10.3
     - 0
     - 0
     - 12,820
   * - 09
     - cranefly_ptw
     - partial sign-off, new grid
     - +25.1 (flow)
     - \-
     - \-
     - 0
     - 0
     - \-
   * - 10
     - ptw_slice
     - whole sign-off, PASS
     - +86.9
     - 0
     - +12.2
     - 0
     - 0
     - 2,409
   * - 10
     - cranefly_ptw
     - whole sign-off, stale open item
     - +61.4
     - 0
     - +5.9
     - 0
     - 0
     - 12,700
   * - 11
     - ptw_slice
     - release, PASS
     - +86.9
     - 0
     - +12.2
     - 0
     - 0
     - 2,409
   * - 11
     - cranefly_ptw
     - release, PASS
     - +61.4
     - 0
     - +5.9
     - 0
     - 0
     - 12,700
   * - 12
     - both
     - measurement of run 11's hold buffers
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 13c
     - ptw_slice
     - route, flow's extraction
     - +63.5
     - \-
     - +12.0
     - 0
     - \-
     - \-
   * - 13c
     - cranefly_ptw
     - route, flow's extraction
     - +65.6
     - \-
     - +12.7
     - 0
     - \-
     - \-
   * - 14
     - ptw_slice
     - whole sign-off, PASS
     - +86.9
     - 0
     - +12.2
     - 0
     - 0
     - 2,409
   * - 14
     - cranefly_ptw
     - partial sign-off, corridor
     - +38.3
     - \-
     - +8.9
     - 0
     - 0
     - \-
   * - 15
     - ptw_slice
     - release 1.1, PASS
     - +74.4
     - 0
     - +12.9
     - 0
     - 0
     - 2,316
   * - 15
     - cranefly_ptw
     - release 1.1, PASS
     - +67.6
     - 0
     - +12.1
     - 0
     - 0
     - 12,029
   * - 16
     - ptw_slice
     - whole sign-off again, PASS
     - +74.4
     - 0
     - +12.9
     - 0
     - 0
     - 2,316
   * - 16
     - cranefly_ptw
     - partial sign-off, slack
     - +67.6
     - \-
     - +12.1
     - \-
     - \-
     - \-
   * - 16a
     - ptw_slice
     - route without timing, flow's own extraction
     - +36.2
     - \-
     - +10.7
     - 0
     - 0
     - \-
   * - 16d
     - ptw_slice
     - route with a layer plan, flow's own extraction
     - +33.5
     - \-
     - +12.6
     - 1
     - 0
     - \-
   * - 17
     - ptw_slice
     - release 1.2, PASS
     - +74.4
     - 0
     - +12.9
     - 0
     - 0
     - 2,316
   * - 17
     - cranefly_ptw
     - release 1.2, PASS
     - +67.6
     - 0
     - +12.1
     - 0
     - 0
     - 12,029
   * - 18a
     - cranefly_ptw_eco1
     - ECO 1 trial, partial sign-off
     - +67.5
     - 0
     - +12.1
     - \-
     - 0
     - \-
   * - 18
     - ptw_slice, cranefly_ptw
     - ECO 1 release run, both PASS
     - +74.4, +67.6
     - 0
     - +12.9, +12.1
     - 0
     - 0
     - 2,316, 12,029
   * - 18
     - cranefly_ptw_eco1
     - ended for lack of memory
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - 19
     - ptw_slice, cranefly_ptw
     - release 1.3 run, both PASS
     - +74.4, +67.6
     - 0
     - +12.9, +12.1
     - 0
     - 0
     - 2,316, 12,029
   * - 19
     - cranefly_ptw_eco1
     - release 1.3 run, ECO top PASS
     - +67.5
     - 0
     - +12.1
     - 0
     - 0
     - 12,067

Area is the sign-off command's cell area figure. ``signoff.csv`` holds the
figures of run 19 as the sign-off command wrote them with ``--record``: those
of ``ptw_slice`` and ``cranefly_ptw`` equal run 17's.
The pictures in ``pictures/`` are written by ``make picture-slice``, ``make
picture-top``, ``make power-map-top``, ``make power-map-workload`` and ``make
drop-map`` from the layouts and sign-off runs named in the records, and are
copied here by hand, the partition's with PICTURE_RESOLUTION=0.32. The layout pictures of both levels, the workload power map and the drop map are those of run 17; the ECO top's layout picture and the picture of its 614 new cells (``make picture-eco1`` and ``make picture-eco1-cells``) are those of run 19; the power map of the placement is that of an earlier run, since the release run does not write it.
