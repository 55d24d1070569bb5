==========================
Cranefly-PTW Design Review
==========================

1 First review
==============

The plan was reviewed before any design work by working concrete cases through
it step by step, and every fault below was shown with its failing case. The
fixes are part of Cranefly-PTW Specification. A case stays open until the test
or run that covers it exists and passes, and the results are entered in
Cranefly-PTW Specification, Section 13. The cases of the first review are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The valid bits live in SRAMs without reset, so after a core reset alone
       and a new root for context 3, the first request for context 3 hits an
       entry from before the reset and returns the old page.
     - high
     - After core_rst_n is released, every slice writes an invalid word into
       all 256 sets of its four ways and the context table clears all 512
       entries, and the request ports and cfg_in stay not ready for those 256
       cycles.
     - test=core_reset, with a page cached before the reset walked again and
       a request in the first cycle after the sweep
   * - DR-2
     - After a core reset alone the core side of a FIFO restarts at pointer 0
       and old words are delivered again, and an R beat of an earlier read is
       routed by its ID to a new walk. After a fabric reset alone the
       outstanding reads are lost and their walks wait forever.
     - high
     - Either reset clears both sides of each FIFO. After a core reset alone
       the fabric side drops the beats of orphaned reads and issues no read
       with an orphan's ID until it has returned. After a fabric reset alone
       every walk waiting for a fetch ends with a bus error.
     - test=core_reset, test=fabric_reset, test=axi_reset
   * - DR-3
     - A stale hit waits in response port 2 with rsp2_ready low while the
       shootdown for its page is applied, broadcast, acknowledged and
       completed, and the port takes the stale translation afterwards.
     - high
     - A response looked up before a shootdown counts as drained only once it
       has been handed over at its pin.
     - test=sd_drain, and the message model
   * - DR-4
     - Acknowledgments are counted against tracker entries, so a stray second
       pulse from port 9 completes the next shootdown without port 9's real
       acknowledgment.
     - high
     - Every port counts the broadcasts that it has not acknowledged. A pulse
       on a count of zero is a protocol error and is ignored, and a port's
       mask bit can be set only while its count is zero.
     - test=acks
   * - DR-5
     - An unmapped page faults and the fault is cached, so after the page is
       mapped, which needs no shootdown, every retry still returns the fault.
       A transient bus error sticks in the same way.
     - medium
     - A walk that ends in a fault or a bus error responds and never fills.
     - test=faults
   * - DR-6
     - A new root for context 6 waits at the context-table arbiter while the
       next packet, a context shootdown, is applied, and a walk after the
       shootdown reads the old root and fills a stale entry.
     - high
     - A context-table write is in the SRAM before the configuration decoder
       passes any later packet on, and its ACK follows the write.
     - test=shootdown, with a root write and a shootdown for one context back
       to back under misses for that context
   * - DR-7
     - With one FIFO a request port and heads for slices 1, 1, 3 and 3, two
       slices sit idle. For pages spread evenly over the slices a 4x4
       crossbar fed from one FIFO a port saturates at 0.655 of its outputs,
       near 2.6 translations a cycle.
     - high
     - A queue for each port and slice, a queue for each slice and port pair
       at the response crossbar, separable round-robin allocators, and a
       throughput figure that states its address distribution. The request
       side was later changed again, see R2-3.
     - test=workload
   * - DR-8
     - With page-number bits 7 to 0 as the set index, the hash can use only
       bits 35 to 8, so all 256 pages of a 1 MB buffer land in one slice and
       the block gives one hit a cycle.
     - medium
     - The slice number folds page-number bits 1 and 0 with the higher bits,
       the set index is bits 9 to 2 and the tag bits 35 to 10.
     - test=workload, and a testbench check that the four pages of an
       aligned group reach four slices
   * - DR-9
     - A request for page P misses in the cycle before P's fill is written and
       reaches the scheduler after the fill. It either takes a second walker
       and fills P into two ways of one set, or joins a walker that has
       already answered and is never answered itself.
     - medium
     - A miss whose page was filled between its lookup and its arrival at the
       scheduler goes back for a fresh lookup, and no miss joins a walker
       that has already filled.
     - test=fill_race, with a request for P at every cycle offset around the
       fill, and the pipeline model
   * - DR-10
     - A partition holds about 1,500 cells and 0.76 mW of SRAM power in every
       1,000 um2, the spine's north half about a quarter of that, so the hot
       spot lies in the partition column. An all-layer keep-out cannot go
       inside a hardened partition, and a channel of 12 um cannot hold it.
     - high
     - The channel between u_slice0 and u_slice1 is widened to 35 um and
       holds the keep-out. Both partitions' SRAM rows border it, u_slice0 in
       R0 with its row along its south edge and u_slice1 mirrored.
     - Power map of the first top placement, and the floorplan check of the
       keep-out's place, size and layers. The map, at an assumed activity of
       0.1, puts the keep-out over the third SRAM column of the channel, but
       its densest square of the die lies in the spine on the AXI4 master, so
       the case's premise holds for the channel and not for the whole die
       until the map is repeated with the workload's activity
   * - DR-11
     - The hit path holds eight register stages from pin to pin, so
       rsp{k}_valid first rises in cycle 8 and not 7, and two wire stages
       would take it to 10.
     - medium
     - The plan states eight cycles and keeps one wire stage, for the
       response return from the far slice.
     - test=workload, whose hit_latency_cycles is held to 9, and the latency
       check of every uncontended hit
   * - DR-12
     - With the four SRAMs 5 um apart, the 801 nets of the three inner macros
       must cross the westmost macro on M6, which needs about 98% of the free
       M6 tracks there.
     - medium
     - The macros stand about 15 um apart, so each one's pins escape on M5 in
       its own slot with its way's tag compare, and the partition outline is
       sized again at 54% with that row.
     - Congestion map and overflow of the partition's global route at the
       first placement

2 Second review
===============

The plan with the fixes of the first review was reviewed again in the same way,
together with the reset and acknowledgment rules that those fixes had added.
Its cases are given in the following table, each covered by a run of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A port that is enabled while it still owes a pulse for a broadcast that
       it saw while disabled has that pulse taken as its acknowledgment of a
       newer shootdown, which completes early.
     - high
     - Counters count every broadcast for every port, enabled or not. A port
       is enabled only at a count of zero, and ACK_CLEAR clears a disabled
       port that has been reset or no longer answers. Sharpened by the
       message model, see Section 3.
     - test=acks, and the message model
   * - R2-2
     - With eight shootdowns held and one endpoint port dead, cfg_in_ready
       stays low, so the register write that would disable that port never
       arrives and configuration stops.
     - high
     - A full tracker does not stall cfg_in. A shootdown that finds eight held
       is answered at once with SD_BUSY and dropped.
     - test=cfg
   * - R2-3
     - With every port sending a request each cycle to pages spread evenly
       over the slices, four-entry queues for each port and slice stop near
       3.0 translations a cycle against the goal of 3.95.
     - high
     - A shared pool a port with an order list for each slice and a
       maximum-size matching, first sized at 56 entries with a cycle model of
       the workload, and a new count of the top's cells. Section 4 gives the
       pool as built.
     - test=workload
   * - R2-4
     - After a fabric reset alone the subordinate can still return a beat of a
       read issued before the reset, which the master takes as the data of a
       new read with the same ID.
     - high
     - fabric_rst_n is the ARESETn of the AXI4 interface and also resets the
       subordinate, so no beat of an earlier read returns.
     - test=fabric_reset
   * - R2-5
     - After a core reset the counters restart at zero while endpoint ports
       still owe acknowledgments from before, and those pulses are credited to
       new shootdowns.
     - high
     - Every port is disabled after a core reset, and management enables a
       port only after it has been reset or has sent every acknowledgment
       that it owed. Sharpened by the message model, see Section 3.
     - test=core_reset, and the message model
   * - R2-6
     - A core reset alone clears the AR output register and withdraws
       axi_arvalid before axi_arready, which AXI4 does not allow.
     - high
     - The AR output register is not cleared by the core reset. The address
       stays presented until axi_arready, and the read becomes an orphan.
     - test=axi_reset

3 Fixes sharpened by the models
===============================

The Murphi models of Cranefly-PTW Shootdown and Slice Models checked the fixes
of both reviews. Two fixes failed there as first worded, and each was sharpened
until the model passed. The following table gives each case, the counterexample
by its name in that record, Section 5, and the fix as it now stands in
Cranefly-PTW Interface, Section 9.2.

.. list-table::
   :header-rows: 1
   :widths: 8 26 32 34

   * - Case
     - Counterexample
     - Failing case of the fix as worded
     - Fix as sharpened
   * - R2-1
     - clear_as_worded
     - Port 0 is reset and comes back, and a shootdown is broadcast, which
       port 0 receives. ACK_CLEAR clears its counter because the port was
       reset, port 0 is enabled at zero, and the shootdown completes before
       port 0 has taken it.
     - ACK_CLEAR is written only while the port is held in reset or its link
       is down, so that no broadcast can reach it between the clear and the
       enable. A port that was reset and has come back first sends every
       acknowledgment that it owes.
   * - R2-5
     - case5_as_worded
     - A shootdown is broadcast, then a core reset follows and a new
       shootdown is broadcast. Port 0 sends the pulse that it owed from
       before, which takes its counter to zero, and is enabled. The new
       shootdown completes before port 0 has taken it.
     - Management sends no shootdown after a core reset until every port has
       been reset or has sent every acknowledgment that it owed from before
       the reset. It then clears the counters with ACK_CLEAR and enables the
       ports.

The models also fixed three rules of the slice that no review case names. They
are given in Cranefly-PTW Specification, Section 7.4.

4 Changes to the architecture
=============================

The following table gives the changes of the architecture made after the
reviews, with the review case behind each.

.. list-table::
   :header-rows: 1
   :widths: 45 15 20 20

   * - Change
     - Reason
     - Review
     - Covered by
   * - The 16 four-entry queues of each request port and their separable
       allocator are replaced by a shared pool with four order lists and a
       maximum-size matching. As built, each port holds 48 requests, in a pool
       of 44 entries and one head register for each list. A list whose head
       register is refilling offers the entry being read, so it can be
       granted in consecutive cycles, and the next free entry is held ready in
       a register. The queues for each slice and port pair at the response
       crossbar are replaced by a response buffer of 7 entries a port, ahead
       of its output register, with 8 reservations.
     - Hit throughput near 3.0 against 3.95. The cycle model with the refill
       bubble first needed 56 entries, and the RTL without it gives 3.9646
     - R2-3
     - test=workload, test=backpressure
   * - The plan's rule that a top register facing a partition is placed near
       it applies to the slice's reset register and to the registers that
       capture the slice's credit, slot and shootdown outputs. The request
       crossbar registers stand at the port end of the spine.
     - Cycle 2 of the hit path is the wire to the slice
     - none
     - sign-off of the top

5 Review of run 08
==================

Run 08 was reviewed against the requirements and the specification, with its
records, sign-off reports and layouts at both levels. Each case below was
shown from those figures. The cases are given in the following table, each
with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8-1
     - The top's static drop on VDD is 2.14% at u_slice1 against its share
       of 2%. The drop analysis puts each partition copy's 24.6 mW on one
       node at the copy's centre, which the top reaches through M7 straps on
       a 10.8 um pitch under an M8 and M9 mesh on 12 um, and all four copies
       read 2.08 to 2.14% there.
     - high
     - Denser M7 straps over the partition column, placed against the
       partitions' M6 supply pins, and a denser M8 and M9 mesh.
     - Sign-off of the top, ir check, run 11
   * - R8-2
     - The delay that the technology set-up's wire values give on the
       partition's 2,000 longest global-routed nets lies 24.8% from the
       extracted delay on average, against 10%. A least-squares fit of every
       layer's values still leaves 20.8%.
     - high
     - Per-layer values fitted to run 08's extraction, and the error split
       by route shape (Cranefly-PTW Flow Library, Section 2). The release
       layout reads 21.6%, since the detailed router chooses other layers
       than the global route; the miss stands in the open items.
     - ``make measure-wire-rc``, run 11
   * - R8-3
     - The clock-tree stage's margin of +25 ps was set from the two layouts
       on which it was then judged, so its 8.8 ps and -10.6 ps from sign-off
       show a fit, not a prediction. Synthesis and placement had no written
       margin.
     - high
     - Every stage has a written margin in one settings file that the
       measurement and the specification read, derived from the offsets of
       runs 07 and 08, and the prediction is judged on layouts that the
       margins were not set from.
     - ``make measure-stages``, run 11
   * - R8-4
     - The top's placement ran no timing repair and read -200.0 ps, where
       sign-off read +39.9 ps. Its worst path runs from scan_in[16] through
       five slew buffers to the SI pin of a response register, and was first
       repaired at the clock-tree stage. The worst path into a D pin of the
       same placement had +12.3 ps, so the stage's figure did not describe
       the functional paths.
     - medium
     - The top's placement repairs setup to a margin of 30 ps, with the
       partitions' clock pins given their views' insertion delay early. The
       clock-tree stage repairs mode shift's hold before setup.
     - The top's placement and clock-tree stage figures, run 11
   * - R8-5
     - The power map that placed the keep-out used an assumed switching
       activity of 0.1, not the workload's, so the hot spot that the keep-out
       marks is not shown for the traffic that the switch runs.
     - medium
     - The power map is made again with the workload run's activity, and
       the keep-out is checked against its peak in the channel.
     - The power map with the workload's activity, run 11
   * - R8-6
     - The run records give the worst slack of each level but not the paths
       behind it, so the cause of a slack figure (wire, logic depth, an SRAM's
       clock-to-q or clock skew) cannot be read from a record.
     - low
     - ``make measure-paths`` lists, for mode func, the five worst setup
       paths at the slow corner and the worst hold path at the fast corner of
       each sign-off run, with what limits each one and its figures.
     - ``make measure-paths`` on run 08, and on every later run

6 Review of release 1.0
=======================

Release 1.0 (run 11) was reviewed against the requirements and the
specification, with its records, sign-off reports, layouts and scripts. The
cases are given in the following table, each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - The layout scripts must keep to OpenROAD's commands and options, but
       two options there belong to the layout tool alone:
       ``repair_timing -few_cells`` in the partition's global-route stage and
       ``clock_tree_synthesis -max_skew`` in both levels' clock-tree stages.
       OpenROAD's help lists neither.
     - medium
     - The two options come from ``tools/layout_options.tcl`` through the
       procs ``narrow_setup_options`` and ``tree_skew_options``, which give
       no option where the file is not read. Every other command and option
       of the layout and measurement scripts was compared once with
       OpenROAD's own help, and all are OpenROAD's.
     - Both levels' layouts, release 1.1
   * - R11-2
     - The testbench make file names the simulator in a target
       (``bench-poppy``), and that file is not held by the lock.
     - low
     - The target is ``bench-four-state``.
     - ``tb/tb.mk``, release 1.1
   * - R11-3
     - The README has two sections numbered 2.
     - low
     - The sections are numbered again.
     - README, release 1.1
   * - R11-4
     - The hold repair ignores the technology set-up's hold-fix list.
     - medium
     - The set-up chooses the list for intrinsic delay per area at the fast
       corner (BUFx4_ASAP7_75t_R and BUFx2_ASAP7_75t_R), and every hold
       repair bars every other buffer for its call (Cranefly-PTW Flow
       Library, Section 1.4).
     - Run 13, release 1.1
   * - R11-5
     - The hold buffers make up about 14% of all placed cells: 11,994 at the
       top and 1,423 in each partition, 17,686 of 129,522.
     - high
     - The chains are stitched again along the built clock tree, the fabric
       tree is delayed to the core tree's mean arrival, and the repair draws
       on the hold-fix list (runs 12 and 13).
     - Runs 12 and 13, release 1.1
   * - R11-6
     - The chains are unbalanced: the top's core chains hold 3,252 flops, a
       partition's 855 and the fabric chains 501, so a pattern takes 2.3
       times the shift cycles that it needs.
     - medium
     - Each partition chain goes on through a segment of the top's core_clk
       flops, so all 22 core_clk chains are of one length, and the floorplan
       and scan check holds them within 10% of their mean.
     - Run 13, release 1.1
   * - R11-7
     - The thermal monitor cannot be wired. The top's LEF obstructs every
       layer around the keep-out and no route to it is reserved, so the
       switch cannot bring the monitor's supply and signals into the box.
     - high
     - A corridor of 25 um, free of the block's own shapes on every layer,
       runs from the keep-out to the east die edge. The grid feeds the
       straps that it cuts from both sides, the floorplan check holds it,
       and the LEF view leaves it open (Cranefly-PTW Integration Notes,
       Section 3).
     - Release 1.1

7 Review of release 1.1
=======================

Release 1.1 (run 15) was read against its records, the README, the
Cranefly-PTW Flow Library, Section 2, and the Cranefly-PTW Integration Notes,
Section 12. The cases are given in the following table, each with the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15-1
     - The wire RC correlation misses its target at 21.5% against 10%. The
       detailed router puts a large share of the length of 1,057 nets on
       other layers than the global route, and every attempt so far changed
       the estimate's values or the global router's settings.
     - high
     - Not closed. The routed wires were compared with the guides that the
       detailed router reads: the router keeps to the footprint of its
       guides but trades runs between layers of one direction (Flow
       Library, Section 2.3, ``make measure-wire-rc-guides``). A layer plan
       by pin span for both routers took the class from 1,104 nets to 11,
       but moved the error into detours, via stacks and coupling, and
       routing without timing gave 19.9%. Neither was adopted, and the miss
       stays in ``signoff/pending`` (Flow Library, Section 2.4).
     - Run 16 builds 16a to 16d, open
   * - R15-2
     - The hand-off views read port hold outside the band: the top's AXI4
       ports 38 ps pessimistic at the outputs and 13 ps optimistic at the
       inputs, the partition's inputs 11.7 ps optimistic at the slow corner.
     - high
     - The faults were in the check's comparison, not in the views. The
       view was timed at no clock transition, the routed side took a
       reconvergence credit on the common root of the reference and port
       registers that no view can carry, and the reference arrivals lost the
       clock driver's early and late spread. All three are corrected in
       ``scripts/handoff_port_slack.tcl`` with the band unchanged
       (Integration Notes, Section 12.3).
     - Run 17, release 1.2
   * - R15-3
     - ``make measure-paths`` stopped on its own consistency check, so the
       release had no worst-path tables.
     - medium
     - The layout tool's timer treats gate inputs on one net as switching
       together and takes the reference pin's early arrival for output
       budgets. The record now times its paths on OpenROAD's timer, lists
       the worst setup and hold path of each mode and corner, and keeps
       sign-off's report lines beside them; its tolerance is unchanged.
     - Runs 16 and 17, release 1.2
   * - R15-4
     - The release run's top sign-off stopped with an error on a folder left
       by a run stopped by hand.
     - medium
     - Each level's sign-off folder is removed before its run
       (``flow/signoff.mk``), and the release run starts from an empty
       build folder behind a new link.
     - Run 17, release 1.2
   * - R15-5
     - The Integration Notes keep release 1.0's figures wherever they name
       run 11, and the hold-fix buffers were not counted on the release top.
     - low
     - The figures are read again from the release run, and ``make
       measure-hold-buffers`` was run on the release layouts of both levels.
     - Run 17, release 1.2
   * - R15-6
     - Listed weaknesses: top clock insertion of about 380 ps with a timer
       register skew of 88 ps against the tree builder's 40 ps, the
       partition's clock pin at 101.0 um of its west edge, and the top's
       lightly used west region.
     - low
     - Unchanged in this release and still listed in the README's open
       items.
     - Open

8 Review of release 1.2
=======================

Release 1.2 (run 17) was read against its records, the README, the
Cranefly-PTW Flow Library, the Cranefly-PTW Integration Notes, Section 12,
and its pictures, ahead of the first functional change after release. The
cases are given in the following table, each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17-1
     - The Flow Library says that ``flow/`` holds the ECO scripts of each
       level, but it held none, and no make target ran an ECO.
     - high
     - The ECO stage ``flow/cranefly_ptw/eco.tcl`` runs on the released
       top's routed database from ``make eco1``, with the change as one patch
       in ``eco/eco1_ack_pending`` applied to a copy, resynthesis with the
       released script, the changed registers' cones copied by name, the new
       cells legalized with every start cell locked, and incremental
       routing. ECO 1 (ACK_PENDING and ID revision 2) is signed off with its
       own configuration ``signoff/cranefly_ptw_eco1.toml`` and its frozen
       table (Flow Library, Section 4).
     - Run 19: SIGNOFF PASS of ``cranefly_ptw_eco1`` with frozen passed,
       614 cells added (plan at most 640) and 1,789 nets rerouted
       (plan at most 2,000); eqcheck's own proof of the ECO netlist gave
       no answer within its budget and stays open in ``signoff/pending``
   * - R17-2
     - The flat timing, the stage margins and the hand-off views' port slack
       comparison timed on the layout tool, whose two differences from
       sign-off's timer (run 16) can each decide the flat hold slack of
       +12.0 ps.
     - medium
     - All three time on OpenROAD's timer: the flat timing in the standalone
       timer with sign-off's Liberty copies, the port slack comparison on
       both sides, and the clock-tree and route stages timed again from
       their DEF. Every figure stays inside its limit. The figures before and
       after are in the Flow Library, Section 3.4.
     - Run 17 build (Flow Library, Section 3.4), and run 19, whose own
       checks time on OpenROAD: flat timing +66.4 and +12.0 ps on the ECO top, stage margins +8.5 ps (partition) and -2.4 ps (top),
       views' port slack +4.3 and -2.2 ps (partition) and +6.4 and -11.2 ps
       (ECO top)
   * - R17-3
     - The Flow Library's figures were not the release's: it named run 08,
       its SLVT table was from run 08, and its hold buffers from release 1.1.
     - low
     - Every figure that describes the released design is read from the
       release run, run 17, and earlier runs are kept only where a comparison
       needs them. Run 18 gave both levels' sign-off figures of run 17 again.
       From release 1.3 the Flow Library names run 19 where it read a figure
       there, and its ECO section gives run 19's figures.
     - Run 17, and run 19 for release 1.3
   * - R17-4
     - The top's sign-off took 97 to 131 minutes alone, and a release with
       three configurations would not fit in a session run one after another.
     - medium
     - Tried in run 18: with the partition first, since both tops' levels
       check reads its run, and the two tops side by side, each in its own
       folder, the runs took all 47 GB and the system ended the ECO's run.
       ``make signoff`` now runs the two tops one after the other, each in
       its own folder with one verdict line, and a release run takes about
       four hours. Run 19 ran the three configurations one after the other
       in 322 minutes from a clean checkout, with the hand-off views
       and checks beside the two tops' runs.
     - Run 19, side by side not adopted (memory)

9 Review of the clock plan
==========================

The clock plan of release 1.4 (Cranefly-PTW Specification, Section 9, and
Cranefly-PTW Flow Library, Section 5) changes the clocking that the
specification states, so it was reviewed by a reviewer who had no part in it
and read only the requirements and the plan, with its floorplan section. The
plan then proposed a scripted trunk to the partitions, balanced at the slow
corner. The cases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CP-1
     - The balance holds the partitions' insertion midpoint within 13 ps of
       the top's mean, which bounds no pair of registers across the boundary:
       with the top's registers spread over 30 ps and the partition's view
       over 29.5 ps, a top register and a partition register can lie 57.8 ps
       apart, and the trunk and the register tree part at the clock pin, so
       boundary paths get no reconvergence credit.
     - medium
     - The trunk was not adopted (CP-2). The top keeps the builder's single
       tree, which balances the partitions' pins, with their view's
       insertion, against the top's registers and shares its first levels
       between them.
     - Trials A to C (Flow Library, Section 5.4): 1,431 to 1,602 hold
       buffers against 1,203; run 21 with the builder's single tree on the
       pointer bound's top: 1,351 hold buffers at the ECO top, hold slack
       +11.3 ps at the base top; run 23, release 1.4's release run:
       1,351 hold buffers at the ECO top, hold slack +11.3 ps
   * - CP-2
     - The trunk is mostly wire and the builder's tree mostly cells, so a
       balance struck at the slow corner drifts at the fast corner, with the
       partitions late, and every hold path into a partition pays for it.
     - medium
     - Confirmed by trial B (partitions 18 ps late at the fast corner). A
       balance on the mean of both corners (trial C) gave back most of the
       insertion gain and still lost slack and hold buffers. The trunk is not
       adopted.
     - Trials B and C (Flow Library, Section 5.4)
   * - CP-3
     - The port budgets' reference was given at the slow corner alone, so
       the chip could not tell what to match at the fast corner.
     - medium
     - The constraints take the reference in each mode and corner's session,
       and the Integration Notes, Section 5.2, give the all-register and the
       port-register means at SS, TT and FF (``make measure-clocks``).
     - Run 19's build (measure-clocks), and run 23, release 1.4's release
       run: port registers' mean 360.8, 273.4 and 222.8 ps
       against the all-register mean of 360.1, 271.1 and
       219.7 ps at SS, TT and FF
   * - CP-4
     - The crossing bound of one core period also held the Gray pointers
       that core_clk changes, so two pointer bits could arrive 1,085 ps apart
       and a fabric_clk edge between them could sample a code that is neither
       pointer.
     - medium
     - The pointers' paths to their first synchronizer stage are bounded by
       half a core period, 555 ps, whatever their least delay (Specification,
       Section 9.4). The statement that a synchronized pointer is at most one
       step behind is corrected.
     - Runs 21 to 23: the base top's sign-off exceptions check finds paths
       for all 9 exceptions, the bound among them, with 1,544 excepted
       endpoints in run 23 against run 19's 1,528, the 16 pointer bits more
   * - CP-5
     - Three of the four SRAM slots are narrower than the 14.04 um that the
       specification gave as the least slot (13.82, 13.96 and 13.95 um),
       because each macro's west edge is snapped down to the macro grid.
     - medium
     - The specification now gives the slots as placed. Every pin escapes:
       the partition routed with no violation and passed DRC in runs 17 and
       19. The floorplan is left as signed off.
     - Runs 17 and 19 (route DRC of the partition)
   * - CP-6
     - The partition's area table sums to 53.8% of its core, where the
       specification states 54.0%.
     - low
     - The table is the floorplan's estimate; the placed cells at the start
       of global placement give 54.0%, which the floorplan check reads. The
       text says so.
     - Floorplan check in CI
   * - CP-7
     - The plan's reasons for the pin place were misstated: a middle pin
       moves the north pair nearer and the south pair farther, the pin is not
       at the middle of the register band, the midpoint was called a mean,
       and the trial's excess was put on the climb that the model already
       held.
     - low
     - The text is corrected; the decision stands on the trial's 34.5 ps
       against the 14.8 ps saved at the top.
     - Specification, Section 9.1

10 Review of release 1.3
========================

Release 1.3 (run 19, records at commit c62b262) was read against its records,
the README, the Cranefly-PTW Flow Library, Section 4, the Cranefly-PTW
Integration Notes and the pictures. The cases are given in the following
table, each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19-1
     - The equivalence tool's proof of the ECO netlist against the patched
       RTL gave no answer after 2,331 s in run 19, where run 18a's trial had
       proved the same pair in about 1.5 minutes, and the cause was not read.
     - high
     - Run 18a's job, wrapper, synthesis script and RTL equal run 19's byte
       for byte, and run 18a's build and tool versions were not kept. Run
       19's log shows the cause: the top's synthesis stages, which the proof
       takes as hints, instantiate ptw_slice without declaring it, so the
       tool left out every stage and searched for the register relation
       alone. The equivalence script now adds the reference's box
       declarations to every stage of a level with boxes.
     - ``make equiv-eco1``: EQUIVALENT in 25 s on a copy of run 19's build and
       in 40 s on release 1.4's base top (run 20); ``make equiv-slice`` still
       4 s; run 21, release 1.4's first release run: EQUIVALENT in 23 s,
       and 21 s on a copy with the port buffer repair; run 22, its second:
       EQUIVALENT in 28 s; run 23, its release run: EQUIVALENT in 26 s, and the row is taken out of ``signoff/pending``
   * - R19-2
     - ``make equiv-eco1-bad`` passed on no answer within the budget, so the
       bad input did not show that the proof tells right from wrong.
     - high
     - A bad input passes only when the tool reports the pair not
       equivalent (exit 1 and a difference named in its report). Four wrong
       netlists are written from the build's own ECO netlist by
       ``scripts/eco_bad_netlist.py``: the driver of cfg_out_valid made its
       complement, the R ready and AR valid registers' inputs swapped, the
       gate into reply result bit 16 made its complement, and an ECO NAND made
       an AND.
     - On a copy of run 19's build the first two are refuted in 116 and
       107 s; the two inside the ECO's cone get no answer within 900 s and
       fail, and stand in ``signoff/pending`` (equiv_eco1_bad); run 21:
       out_valid_flipped and rready_arvalid_swapped NOT-EQUIVALENT in 110
       and 107 s, result_inverted INCONCLUSIVE at 900 s and failed; make
       stopped there, so nand_as_and was not judged, and own checks are
       made with -k since commit 08d1d2f; run 22 judged all four:
       NOT-EQUIVALENT in 149 and 128 s, INCONCLUSIVE at 821 and 896 s; run
       23: all four judged: out_valid_flipped and rready_arvalid_swapped NOT-
       EQUIVALENT in 142 and 140 s, result_inverted and nand_as_and
       INCONCLUSIVE at 828 and 895 s and failed, listed as equiv_eco1_bad
   * - R19-3
     - Two of the ECO's tests passed without the change they guard: the write
       to ACK_PENDING also passed on release 1.2, and the first read after a
       core reset passed without the term that clears the bits when no
       shootdown is outstanding.
     - medium
     - Every ACK_PENDING read must answer result 0. The write check reads the
       register after writes of ones and zeros, with no shootdown outstanding
       and with one port holding one, and the post-reset check enables the
       ports again right after the reset and must read 0 while no shootdown
       is outstanding. ``make eco1-bench-bad`` builds the ECO's bench on
       release 1.2's RTL and on the register without the awaiting term, and
       passes only when both checks fail on each. The locked testbench is
       unchanged.
     - ``make eco1-bench-bad`` (both checks fail on both mutants), ``make
       bench-eco1`` and the four-state run (12 of 12 runs pass), the
       sign-off bench check of the ECO top (16 of 16); runs 21 and 22:
       ``make eco1-bench-bad`` passes as an own check of the release run
   * - R19-4
     - ``make power-map-workload`` and ``make drop-map`` read release 1.2's
       top, not the handed-off ECO top.
     - low
     - Both read the ECO top's sign-off folder and layout; the layout is
       matched to the DEF that the configuration names.
     - Run 19's build: power map 121.657 mW equal to sign-off's, drop 0.813%
       VDD and 0.902% VSS; run 23's records on the handed-off ECO top:
       power map 121.910 mW equal to sign-off's (+0.000%), drop 0.81% VDD
       and 0.90% VSS
   * - R19-5
     - The README had grown to 405 lines with the histories of releases 1.1
       to 1.3.
     - low
     - The README keeps the design, the picture, the targets, the
       configurations, the open items, the commands, the tools and the
       folders; the release history moved to the Cranefly-PTW Runs, Section
       2, with every figure kept.
     - README at release 1.4 (245 lines)
   * - R19-6
     - The top's clock-tree stage on OpenROAD's timer was said to find its
       worst path on a fabric_clk to core_clk crossing at +40.2 ps, with the
       cause not read.
     - low
     - Read in run 19's stage report: the +40.2 ps path is a request input,
       req3_data[31] to gen_req_port[3].u_req_port.arrive_q[3], against its
       600 ps budget. The crossing path printed first belongs to its own path
       group and has +276.4 ps, from a FIFO word to u_fetch_arb.error_due_q.
       It is bounded by ``set_max_delay 1111 -ignore_clock_latency`` from
       fabric_clk to core_clk with its hold check lifted, which is half the
       two core periods that the FIFO gives a word (Specification, Section
       9.4), and the Gray pointers' bits now have a bound of their own.
     - Run 19's stage report (``make measure-stages``); run 23's exceptions
       check finds a path for the crossing bound and for the pointers'
       bound, with 9 exceptions in all
