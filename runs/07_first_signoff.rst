==========================================
Run 07: first whole sign-off of both levels
==========================================

1 Runs
======

The partition was routed again from the RTL of this run's first commit, its
three timing views were written one corner a session, and the top was taken
through its clock trees, routing, fill and GDS for the first time. Both
levels then had a whole ``signoff run``. The partition's run took 6 min 20 s
and the top's about 55 min, most of it in the DRC deck and the timing of
three corners in two modes.

2 Partition
===========

The partition's run passed every layout, deck and timing check. Its open
items were the all-module mutant bar and the record, and one structure item.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  structure    5 of 6 items passed
           fail unread_input: 16 unread inputs ...: sd_data[47], sd_data[48], ...
   OPEN  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught
   figures: setup_slack_ns=0.057599 hold_slack_ns=0.010508 power_mw=24.58
            die_area_um2=15580 cell_area_um2=2388.3 synth_cells=11383

The 16 unread inputs are the sequence field of the invalidation word, which
the slice receives with the rest of bits 62 to 0 and does not need. They are
listed with that reason. The mutant survivors were covered by a fault
sequence that follows the walks run (ways filled and replaced, every walker
busy, retire races, redone walks and drops by scope); the slice then caught 26
of 30, and the top's control-logic figure rose from 14 to 15 of 20.

3 Top
=====

The first top run failed in four places.

.. code-block:: text

   OPEN  lvs    fail gds/cells: u_slice1 (ptw_slice) is not at its place in the GDS
   OPEN  drc    784 of 'Min. vertical extension of ACTIVE past FIN' ... in cranefly_ptw
   OPEN  crossings  fail unlisted/func: 25380 crossings with no [[crossing]] entry:
                    core_rst_n (asynchronous) to u_sd_tracker.tail_q[3] (core_clk) ...
   OPEN  slack  fail hold/shift/SS: -0.14386 ns,
                u_axi_rd.u_r_fifo.write_gray[1] to u_sync_write_pointer.stage1[1]/D
                fail removal/shift/TT: -0.001868 ns, core_rst_n to u_core_reset.stage2_n

The GDS merge placed the mirrored copy u_slice1 with its origin on the DEF
location, so it lay one partition height low and overlapped u_slice2. All DRC
markers sat in that overlap. The merge now places each copy of a hardened block
from its DEF orientation and outline.

The reset synchronizer's scan bypass was written as a multiplexer, and
synthesis mapped it to an OA222 that carries the consensus term of rst_n and
stage2_n. With scan_mode at 0 the raw pin still reached every register with a
synchronous reset through that term. The select is now an inverter and an
AND-OR kit cell in the wrapper. The crossings were listed by scheme, and a
second run found the FIFOs' clearing handshake sent as an OR of two registers,
which can glitch while it is sampled. It is now registered before its
synchronizers, and the pointer synchronizers list the signals that clear them.

Mode shift times the two clocks as one in-phase pair, and the core_clk tree is
about 200 ps longer than the fabric_clk tree, so the functional paths into the
crossings' first stages missed hold there. The flow repaired mode func only.
After the clock tree and after global routing it now lifts func's hold false
paths between the clocks and from the reset pins, gives the reset pins shift's
minimum delay, and repairs hold once more. The project's flat timing of the
top with its four partition copies went from -133.4 ps of shift hold at the
slow corner to +21.3 ps.

The keep-out was moved to the hot spot of the power map, over an SRAM column
of the wide channel. The repairs of the second layout left two global-route
edges over capacity on M6 at the west edge of a context SRAM, where M1 to M4
are blocked, and M6 now keeps its full capacity at the top. The second top run
also read 354 ps of slew against 320 ps on 124 scan-enable pins of one request
pool, which the flow did not see, so the test pins' trees are repaired again
at global routing with a margin of 30%.

4 Figures
=========

The following table gives the worst slack at the slow corner in ps, from the
flow's stage reports and from the sign-off runs.

=================================  ==========  ============
Stage                              ptw_slice   cranefly_ptw
=================================  ==========  ============
Synthesis, estimate                -127.5      -92.7
Clock tree, after repair           41.4        25.9
Global route, after repair         30.6        29.2
Final, flow's extraction           49.1        45.3
Sign-off, setup                    57.6        see run 08
=================================  ==========  ============

The top's figures are those of its first layout. Its second layout, with the
keep-out moved and the shift-hold repair, passed sign-off's slack check in
every mode at every corner.

5 Not checked
=============

The first top run was stopped before its IR drop and clock checks, once its
faults were known, and the second was run on a GDS that still had the
orientation fault. Both levels' records were not written.
