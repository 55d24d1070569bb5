=====================================================
Run 08: partition signed off, top open on static drop
=====================================================

1 Verdicts
==========

Both levels were rebuilt from the RTL of commit d2d5c17 (the registered FIFO
handshake) with the flow of commit b3d7005, and each had a whole ``signoff
run --record``. The partition's run took 4 min 40 s and the top's 97 min.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
                levels, goals, faults, record
   SIGNOFF FAIL cranefly_ptw (not signed off): 28 passed; failed: ir;
                not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  ir     1 of 2 items passed
           fail drop/VDD: 2.1447 % (at most 2), 15 mV at u_slice1 (209.304, 330.204)

The top's static drop on VDD is 2.14% against its share of 2%. The drop
analysis puts each partition copy's 24.6 mW on one node at the copy's centre,
and all four copies read 2.08 to 2.14% there. The top reaches the partitions'
M6 supply pins through M7 straps on a 10.8 um pitch under an M8 and M9 mesh on
12 um. A denser M7 and M8 over the partition column is the next layout change;
it was not made in this run, because the top's whole run takes over 90
minutes. The miss stands in the open items, so the top's verdict with that
row is open.

2 Figures
=========

The sign-off figures are given in the following table. They are recorded in
``runs/signoff.csv``.

=================================  ================  =================
Figure                             ptw_slice         cranefly_ptw
=================================  ================  =================
Setup slack, SS, mode func         +57.6 ps          +39.9 ps
Hold slack, worst corner           +10.5 ps          +10.3 ps (FF)
Setup slack, SS, mode shift        passes            +1,441.8 ps
Clock latency, mean                194.4 ps          381.4 ps
Clock skew                         18.9 ps           43.6 ps
Port skew                          5.5 ps            22.9 ps
Static drop, worst rail            0.38%             2.14%, VDD
Power in the workload              24.58 mW          121.6 mW
Synthesized cells, logic cells     11,383, 11,378    43,621, 43,573
Placed cells                       14,356            73,117
Workload, hit latency              3.9688, 8 cycles  3.9688, 8 cycles
=================================  ================  =================

The project's own checks on the same layouts gave these results.

==================================  ===========================================
Check                               Result
==================================  ===========================================
Scan shift, every chain             pass: 4 slice chains of 854 and 855, 24 top
                                    chains with 16 through the partitions,
                                    3,252 flops on chains 16 to 20, 3,250 on
                                    21, 501 on 22 and 23
Reset X, both levels' RTL           pass: 14 and 25 outputs known after reset
Flat timing, top with four copies   pass: func +28.1 ps setup slow, +10.2 ps
                                    hold fast; shift +22.4 and +10.2 ps hold
SLVT share                          0.5% slice, 3.7% top's own, 2.3% in all
Wire RC, 2,000 longest nets         fail: 24.8% mean absolute error
Stage margins                       pass with the clock tree's written margin
                                    of +25 ps: slice 8.8 ps and top -10.6 ps
                                    from sign-off
==================================  ===========================================

The scan chain lengths of this table are a correction. This record first gave
3,251 flops on chains 16 to 21 and 499 on 22 and 23, which does not add up to
the top's 20,512 scan flops. The lengths above are those of the run's scan
check.

The stage figures, worst setup at the slow corner in ps, are these.

=================  =========  =============
Stage              ptw_slice  cranefly_ptw
=================  =========  =============
Synthesis          -127.5     -81.2
Placement          71.5       -200.0
Clock tree         41.4       4.3
Global route       30.6       34.8
Final, flow        49.1       28.1
Sign-off           57.6       39.9
=================  =========  =============

The top's placement runs no timing repair, which starts after the clock tree.
Its clock-tree figure follows the hold repair of mode shift, which took about
30 ps of setup there, and global routing's repair gave it back. The margin of
+25 ps for the clock-tree stage was set from these two runs, so it is not a
prediction tested on a layout it was not made from.

3 Not checked
=============

The wire RC target is not met, and per-layer values alone do not reach it
(Cranefly-PTW Specification, Section 12.5). The power map that placed the
keep-out used an assumed switching activity of 0.1, not the workload's.

The following weaknesses were found while the checks were written and stay
open:

- Mutant survivors that no test reaches: in the top's control logic, the
  promotion arbiter's order (ptw_rr_arbiter.sv:30) and the walker kept back
  for a waiting miss (ptw_wc_pipe.sv:336, ptw_walk_sched.sv:128), which change
  only order and latency that the specification leaves free; ptw_walker.sv:77,
  whose proof timed out although dropped is 0 on every path into IDLE;
  ptw_slice_in.sv:249, which the request credits make unreachable; and the
  hit register's reset (ptw_wc_pipe.sv:395), which the reset stage behind it
  covers. In the slice, the forced-miss compare (ptw_wc_pipe.sv:370) is not
  observable at the pins with this top, and one waiter bit of one walker
  (ptw_slice_in.sv:322) was not reached.
- Coverage leaves out ptw_wc_pipe.sv lines 197 to 199, the guard for a fill
  whose page is already in its set. No test reaches it, and it was not proved
  unreachable, so it is counted and not excluded.
- The reset X check samples fields that a valid qualifies (out_port,
  fetch_ctx, cfg_out_last, axi_arid and the response status) only while that
  valid is high; these are unknown in idle cycles after reset, which the
  interface allows. axi_arid is never sampled in that short run.
- The scan tracer follows chains through buffers and inverters only, so a
  chain through a lockup latch would read as broken.

