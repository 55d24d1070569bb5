=================================================
Run 11: release 1.0, both levels signed off
=================================================

1 Verdicts
==========

Both levels were rebuilt from a clean checkout of commit 8e53932 with ``make
signoff SIGNOFF_FLAGS=--record``, which runs the sign-off command on each level
and then the project's own scripts and the run's records. The whole run took
about two hours, 97 minutes of it in the top's sign-off.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
   SIGNOFF PASS cranefly_ptw: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record

The own scripts gave these lines.

.. code-block:: text

   pass scan-shift
   pass reset-x
   pass measure-flat-timing
   pass measure-level-slice
   pass measure-level-top
   FAIL measure-wire-rc
   pass measure-stages
   written measure-paths
   written power-map-workload

The wire RC correlation misses its target (Section 5), so ``make signoff``
ends with a failure and the design is not signed off in full. The miss stands
in ``signoff/pending``.

2 Figures
=========

The sign-off figures of the release are given in the following table beside
those of run 08. They are recorded in ``runs/signoff.csv``.

=================================  =================  =================  =================  =================
Figure                             ptw_slice, run 08  ptw_slice, run 11  top, run 08        top, run 11
=================================  =================  =================  =================  =================
Setup slack, SS, mode func         +57.6 ps           +86.9 ps           +39.9 ps           +61.4 ps
Hold slack, worst corner           +10.5 ps           +12.2 ps           +10.3 ps           +5.9 ps
Static drop, VDD                   0.36%              0.18%              2.14%              0.81%
Static drop, VSS                   0.38%              0.19%              1.72%              0.90%
Power in the workload              24.58 mW           24.62 mW           121.6 mW           121.5 mW
Synthesized logic cells            11,378             11,414             43,573             43,537
Cell area                          2,388 um2          2,409 um2          12,820 um2         12,700 um2
Wire length                        139,808 um         138,300 um         807,411 um         790,720 um
Mutants caught, all and control    26/30, 16/20       26/30, 16/20       29/30, 15/20       29/30, 15/20
Line and branch coverage           99.4%, 96.5%       99.4%, 96.5%       99.8%, 98.6%       99.8%, 98.6%
=================================  =================  =================  =================  =================

Between the two runs the partition took the fitted wire values and the
limited repair on global routes, and the top took its new grid, its placement
repair and its clock-tree order. The top's hold slack fell to +5.9 ps at the
fast corner, on a shift link between two head-word registers of a request
port. The flow repairs hold to a margin of 10 ps before detailed routing, and
its final extraction read that pair at +6.3 ps.

The project's own checks on the same layouts gave these results.

==================================  ===========================================
Check                               Result
==================================  ===========================================
Scan shift, every chain             pass, 4 partition chains and 24 top chains
Reset X                             pass at both levels
Flat timing, top with four copies   pass, setup +62.0 ps (slow) and hold
                                    +6.3 ps (fast) in both modes; +13.0 ps
                                    hold inside the partitions
SLVT share                          0.5% partition, 4.3% top's own, 2.6% in all
Utilization                         partition 56.0%, top 51.9%, fill aside
Clock insertion and skew, SS        partition 181.4 ps, 18.8 ps; top core_clk
                                    379.2 ps, 45.0 ps; fabric_clk 192.5 ps,
                                    25.9 ps
Port skew, SS                       partition 7.2 ps, top 9.7 ps (core_clk)
                                    and 15.4 ps (fabric_clk)
Stage margins                       pass: post-CTS prediction +6.6 ps
                                    partition, -3.8 ps top
Wire RC                             FAIL: 21.6% against 10%
==================================  ===========================================

3 Static drop
=============

The sign-off command's drop analysis read the following lines for the top,
with each partition copy counted with the 24.62 mW of its own run.

.. code-block:: text

   PASS  ir
     drop/VDD   0.81229 % (at most 2), 5.69 mV at u_slice1 (209.304, 330.204)
     drop/VSS   0.90214 % (at most 2), 6.32 mV at u_slice3 (209.304, 62.22)
   ptw_slice
     drop/VDD   0.184 % (at most 1), 1.29 mV at clkbuf_0__03974_ (33.804, 72.09)
     drop/VSS   0.19186 % (at most 1), 1.34 mV at clkbuf_0__03974_ (33.804, 72.36)

``make drop-map`` draws the run's drop over the die
(``runs/pictures/cranefly_ptw_drop_map.png``, VDD west and VSS east on one
scale up to 6.3 mV). The worst nodes are the partitions' pin middles, where
the analysis draws each copy's current. Outside the partitions the worst node
is the context SRAM bank 0, at 0.53% on VDD and 0.51% on VSS. A partition's
own drop adds to the top's at its pins, so the worst rail reaches about 1.1%
of the 3% that the two levels share.

4 Worst paths
=============

``make measure-paths`` took the five worst setup paths of mode func at the
slow corner and the worst hold path at the fast corner from the sign-off
reports, and timed each again with input pins to split wire from cells.

The partition's paths are given in the following table. Wire is the share and
delay of interconnect in the data path, and cells the count and delay after
the launch register.

=======  =======================================  ==================================================  ========  ===========  =========  ==========  =======
Path     Startpoint                               Endpoint                                            Slack ps  Limit        Wire       Cells       Skew ps
=======  =======================================  ==================================================  ========  ===========  =========  ==========  =======
setup 1  u_pipe.fill_walker[2]$_SDFFE_PP0P_       u_pipe.victim[1]$_SDFFE_PP0P_                       86.9      logic depth  1%, 13 ps  23, 844 ps  -13.7
setup 2  u_in.state[10][1]$_SDFFE_PP0P_           u_in.state[1][1]$_SDFFE_PP0P_                       87.8      logic depth  1%, 6 ps   20, 812 ps  -13.5
setup 3  u_in.state[10][1]$_SDFFE_PP0P_           u_sched.g_walker[6].u_walker.dropped$_SDFFE_PP0P_   88.3      logic depth  1%, 6 ps   20, 812 ps  -12.9
setup 4  u_in.state[10][1]$_SDFFE_PP0P_           u_in.state[0][1]$_SDFFE_PP0P_                       89.4      logic depth  1%, 5 ps   20, 811 ps  -13.6
setup 5  u_in.state[10][1]$_SDFFE_PP0P_           u_sched.g_walker[1].u_walker.state[0]$_SDFFE_PP0P_  91.2      logic depth  1%, 9 ps   18, 808 ps  -12.4
hold 1   u_in.g_entry[13].entry_data[38]$_DFF_P_  u_in.g_entry[12].entry_data[38]$_DFF_P_             12.2      logic depth  0%, 0 ps   0, 0 ps     +9.4
=======  =======================================  ==================================================  ========  ===========  =========  ==========  =======

The partition's worst setup paths are 18 to 23 cells of logic from the way
fill and the request queue's state, with 1% of their delay in wires. The worst
hold path is a scan link between two entries of the request queue, QN to SI
with no cell between, with 9.4 ps of skew against it. No worst path starts at
a way SRAM.

The top's paths are given in the following table.

=======  ============================================================  ============================================================  ========  ==========  =========  ==========  =======
Path     Startpoint                                                    Endpoint                                                      Slack ps  Limit       Wire       Cells       Skew ps
=======  ============================================================  ============================================================  ========  ==========  =========  ==========  =======
setup 1  req0_data[22]                                                 gen_req_port[0].u_req_port.arrive_q[0]$_SDFF_PP0_             61.4      clock skew  3%, 11 ps  10, 302 ps  -60.2
setup 2  req3_data[30]                                                 gen_req_port[3].u_req_port.arrive_q[3]$_SDFF_PP0_             65.7      clock skew  4%, 12 ps  9, 295 ps   -51.1
setup 3  req0_data[22]                                                 gen_req_port[0].u_req_port.arrive_q[2]$_SDFF_PP0_             65.9      clock skew  3%, 11 ps  10, 306 ps  -51.6
setup 4  req2_data[44]                                                 gen_req_port[2].u_req_port.arrive_q[0]$_SDFF_PP0_             70.8      clock skew  3%, 11 ps  9, 294 ps   -52.0
setup 5  req3_data[30]                                                 gen_req_port[3].u_req_port.arrive_q[0]$_SDFF_PP0_             70.9      clock skew  4%, 12 ps  9, 288 ps   -52.4
hold 1   gen_req_port[1].u_req_port.gen_list[0].head_word[21]$_DFF_P_  gen_req_port[1].u_req_port.gen_list[1].head_word[21]$_DFF_P_  5.9       clock skew  0%, 0 ps   0, 0 ps     +16.7
=======  ============================================================  ============================================================  ========  ==========  =========  ==========  =======

The top's five worst setup paths run from request data ports to the
request ports' arrival registers. Their budget counts from the register at
the mean clock arrival, and the capture register is clocked 51 to 60 ps
before it, so clock skew limits them, with 9 or 10 cells and 3% to 4% of wire.
The worst hold path is a shift link between two head-word registers of one
request port, with 16.7 ps of skew against it. The AXI4 read FIFO's paths to
the fetch arbiter, which limited run 08, now have +89.6 ps in the flow.

5 Flow deliverables
===================

The wire RC correlation of the release layout, which the set-up's values were
not fitted on, is 21.6% against 10% (Cranefly-PTW Flow Library, Section 2),
and the stage margins' post-CTS prediction lies +6.6 ps from sign-off at the
partition and -3.8 ps at the top (Cranefly-PTW Flow Library, Section 3).

The workload's power map of this run (``make power-map-workload``,
``runs/pictures/cranefly_ptw_workload_power_map.png``) reads 121.5 mW, equal
to sign-off's power. Its peak lies on the partitions' SRAM rows, and the
keep-out reads 0.5% (sigma 20 um) and 2.0% (sigma 40 um) under the best point
of the wide channel at its height (Specification, Section 8.4).

6 Pictures and views
====================

``runs/pictures/cranefly_ptw_final.png`` and ``ptw_slice_final.png`` show
the routed layouts of this run (``make picture-top picture-slice``). The
hand-off views were built by ``make handoff`` from this run's databases and
checked by ``make handoff-checks``: pins against ports, the netlist against
the one sign-off proved, and the written SDC pass at both levels, and the
views' port slack misses its band in two groups, as ``signoff/pending``
states.

7 Not run
=========

- The scan chains were flushed in simulation and checked for order and
  clock, but no ATPG was run.
- The SRAMs are the kit's abstract views with typical timing only, so every
  figure that rests on their timing or power is an estimate.
- The drop analysis takes each partition's power at the middles of its
  supply pins; the partition's own run judges its inside.
