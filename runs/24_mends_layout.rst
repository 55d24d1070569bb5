=================================================
Run 24: layout of the fill-order and pulse mends
=================================================

1 Scope
=======

Run 24 built the partition, the base top and ECO 1 at four layout threads from
the mended RTL of commit 51fb196, in a working checkout with an empty build
folder, and judged them by the flow's stage reports and by trial sign-off runs
with ``--only``. It decided the top's global-route setting of M2. No release
was made; release 1.5's release run is run 25.

The RTL holds two mends. In the partition, a walk's waiters ask for their
response slots only once the walk's cache fill is written, so that a request
made after a walk response hits on its own lookup (Cranefly-PTW
Specification, Section 6). At the top, an acknowledgment pulse is judged
against the counter's value before a broadcast of the pulse's own cycle
(Cranefly-PTW Interface, Section 13).

2 Global route of the top
=========================

The partition and the top's placement and clock tree were built without
fault. The top's global-route stage then stopped on one gcell edge.

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   global_route: 1 gcell edges over capacity
   Error: global_route.tcl, 62 global_route: overflow left, see build/layout/cranefly_ptw/congestion.rpt

The congestion report names an M2 edge in the spine at (78.1, 165.3) um, with
a capacity of 16 and a use of 17, crossed by the roots of two clock gates and
a leaf net of the core_clk tree. The stage refuses any overflow, so that
detailed routing never inherits one, although the edge's physical tracks were
free. The top's RTL change moved its placement, which had no such edge in
release 1.4. The stage was run again on the same clock-tree database with a
copy of the settings in which M2 gives up 0.15 of its tracks rather than 0.20.

=====================================  ======================  ======================
Figure at global route                 M2 0.20                 M2 0.15
=====================================  ======================  ======================
Gcell edges over capacity              1                       0
Setup slack, SS                        not reached             +78.1 ps
Hold slack, FF                         not reached             +11.4 ps
=====================================  ======================  ======================

The setting was adopted in ``flow/cranefly_ptw/settings.tcl`` (commit
3a8a649), and the top and ECO 1 were built again from the clock-tree stage.
Run 25 then found the partition's outline one grid step taller than at the
RTL freeze. With the freeze outline held, the top's global route has no
overflow at 0.20 either, so the setting went back to 0.20 (run 25, Section
2).

3 Results
=========

The top's finish stage found no input port that drives logic unbuffered, so
it added no port buffer, and reported +87.5 ps setup at SS and +7.6 ps hold at
FF with its own extraction. ECO 1 on the new base top added 621 cells in the
cone and 11 buffers, 632 in all, removed 229, routed 1,195 nets with no
overflow and no routing violation, and took its cells from 2,069 fillers. The
removed cells were listed again in ``signoff/cranefly_ptw_eco1.removed.toml``.

The trial sign-off runs read these layouts. The partition's ran the slack,
electrical and clocks checks, and each top's the slack and electrical checks,
with the ECO top's frozen check as well. Every check they finished passed. The
tops' clocks, sdc, constrained and exceptions checks were stopped unfinished
once the release run started, and were not judged here.

=====================================  ======================  ======================
Figure                                 Release 1.4, run 23     Run 24, trial
=====================================  ======================  ======================
Partition setup and hold slack         +74.4, +12.9 ps         +56.4, +15.1 ps
Base top setup and hold slack          +46.2, +11.3 ps         +97.2, +6.7 ps
ECO top setup and hold slack           +48.0, +11.3 ps         +96.9, +7.0 ps
ECO frozen check                       7 of 7                  7 of 7
ECO cells added, removed               586, 203                632, 229
=====================================  ======================  ======================

The partition's worst setup path runs from the fetch arbiter's last-grant
register to a fetch address register, which the mend does not touch. The
tops gain because the port buffer of release 1.4, which cost the req2_data[40]
path 11.8 ps, is no longer needed.

4 Testbench and models
======================

The two new sequences of the testbench, ``ack_broadcast`` after the shootdown
run of seed 4 and ``fill_order`` after the storm run of seed 12, fail on
release 1.4's RTL with 5 and 56 errors and pass on the mended RTL, as do the
other ten runs and ECO 1's bench. The workload run gives 3.9688 hits a cycle
and a hit latency of 8 cycles, as in release 1.4.

``make model`` was run with the slice pipeline model changed so that a walk
answers only from a filled walker. The model's own run passed, but its
variant no_dr9 no longer showed its failure, since the walker then cannot
retire between a second lookup and that miss's arrival at the scheduler. The
model keeps its wider order, in which a walk may answer before its fill, and
its README says so.
