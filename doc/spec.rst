==========================
Cranefly-PTW Specification
==========================

1 Design
========

Cranefly-PTW is the fabric page-table walker and shootdown engine of the GPU
scale-up switch. It translates 48-bit fabric virtual addresses for the 36
endpoint ports of the switch and runs translation shootdowns for them. Requests
arrive on four request ports and are spread over four walker slices by a hash of
the virtual page number. Each slice answers from its walk cache, or walks
four-level page tables with a 4 KB granule and fills the cache with the leaf
entry. The block is built in ASAP7 for a core clock of 900 MHz.

A shootdown arrives as a packet on the configuration interface. The block
removes the covered translations from the slices, broadcasts one 96-bit
invalidation to all 36 endpoint ports, counts their acknowledgments and reports
completion once every enabled port has acknowledged and every walk that began
before the shootdown has retired or been dropped. No stale entry can then fill
the cache.

The ports, field layouts and registers are specified in Cranefly-PTW Interface.
This document gives the design, its floorplan, clocking, power and test, and the
derivation of its main sizes.

2 Levels
========

The design has two levels. The top level ``cranefly_ptw`` holds the ports, the
request and response crossbars, the AXI4 read master, the context table, the
configuration interface and the shootdown tracker. The hardened partition
``ptw_slice`` is placed four times as ``u_slice0`` to ``u_slice3``, with
``u_slice0`` at the north. Slice ``k`` owns the pages whose hash is ``k`` and
receives ``k`` on its port ``slice_id``.

The partition is instantiated with no parameter override. Its parameter
``WALKERS`` sets the number of walk engines. The plan accepts 6 to 12, and trial
synthesis set the default to 12, as Section 12.1 gives.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their periods
and uncertainties are given in the following table.

==========  ===============  ================  ==================  =================
Clock       Mode func        Mode shift        Setup uncertainty   Hold uncertainty
==========  ===============  ================  ==================  =================
core_clk    1.111 ns         10 ns             33 ps               8 ps
fabric_clk  1.333 ns         10 ns             27 ps               8 ps
==========  ===============  ================  ==================  =================

Only the AXI4 side of the read master and the fabric side of its two
asynchronous FIFOs run on fabric_clk. Everything else, the partitions included,
runs on core_clk. Every crossing between the two clocks passes through
``ptw_sync`` or ``ptw_async_fifo`` and is held to one core_clk period.

3.2 Resets
----------

Each clock has its own active-low reset, ``core_rst_n`` and ``fabric_rst_n``. A
reset is asserted asynchronously and released through ``ptw_reset_sync``, two
flip-flops with asynchronous clear in the reset's own domain. While scan_mode is
1 the wrapper passes the pin straight through, so the reset pins act directly on
the logic under test. That select is an inverter and an AND-OR kit cell inside
the wrapper, because a mapped multiplexer may carry the term rst_n & stage2_n,
through which the raw pin would reach the registers with scan_mode at 0.
Every other register has a synchronous reset from that
synchronizer, or no reset, so every one of them can become a scan flip-flop.

The ready outputs ``req{k}_ready``, ``cfg_in_ready`` and ``axi_rready`` are the
AND of their register and the asynchronously asserted synchronizer output of
their domain.
``axi_arvalid`` is gated by the fabric synchronizer in the same way. They
therefore fall as soon as the reset is asserted, and no port accepts a transfer
while the logic behind it is in reset.

Each slice takes a synchronous reset on its port ``core_rst_n`` from a top
register placed beside the partition, and registers it once more at its own
boundary before use.

The SRAMs have no reset. After core_rst_n is released, every slice writes an
invalid word into all 256 sets of its four ways, and the context table clears
all 512 root pointers. Both sweeps take 256 cycles and run together. The request
ports and cfg_in stay not ready until both have finished.

3.3 Reset of one domain alone
-----------------------------

A reset of one domain alone leaves the other domain running. Either reset clears
both sides of each asynchronous FIFO, through a synchronized copy of the reset
in the other domain. The effect of each reset alone is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Core domain
     - Fabric domain
   * - core_rst_n alone
     - All core state is cleared. Requests, responses and shootdowns in flight
       are lost, and no reply is sent for them. The sweeps run again, and every
       acknowledgment port is disabled afterwards.
     - Keeps running. Reads not yet issued are dropped with the FIFO contents.
       The reads that become orphans are given in Cranefly-PTW Interface,
       Section 11.1. An orphan's R beat is accepted and dropped, and no read
       with an orphan's ID is issued until that orphan has returned. An address
       already presented on AR stays presented, unchanged, until axi_arready.
   * - fabric_rst_n alone
     - Keeps running. Every walk that waits for a fetch ends with a bus error.
       Every fetch made while the fabric side is in reset, or has just left
       it, also ends with a bus error. Hits are served as usual.
     - All fabric state is cleared. axi_arvalid and axi_rready are low.
       fabric_rst_n is the ARESETn of the AXI4 interface and also resets the
       subordinate, so no beat of an earlier read returns afterwards.

3.4 Modes
---------

The block has two modes, set by the test pins as the following table shows.

==========  =======  =========  =================================================
Mode        scan_en  scan_mode  Use
==========  =======  =========  =================================================
func        0        0          normal operation, and the timing of capture
shift       1        1          scan shift, both clocks at 10 ns from the tester
==========  =======  =========  =================================================

Capture cycles run with scan_en at 0 and are timed by mode func. Clock gates
are ICG cells behind the wrapper ``ptw_clock_gate``, with their test enable on
scan_en, so every gated clock runs during shift.

4 Units
=======

4.1 Top level
-------------

The top holds the units in the following table, each in a file of its own.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - Clock
     - Function
   * - ptw_req_port (4)
     - core
     - Pin register with the slice hash, a shared pool of 44 request entries
       that holds one order list for each slice, a head register for each
       list and the next free entry, 48 requests in all
   * - ptw_req_xbar
     - core
     - Maximum-size matching of the four ports to the four slices, slot
       queues and grants, request credits, and the select of the granted
       request for each slice
   * - ptw_top_lane (4)
     - core
     - The registers between the top and one slice, which are the request
       crossbar register, the fill and shootdown registers toward the slice,
       the slice's reset register and the capture of its credit, slot and
       shootdown outputs
   * - ptw_rsp_xbar
     - core
     - Port reservations, eight for each port, their delay lines, and a
       response buffer of 7 entries for each port
   * - ptw_rsp_port (4)
     - core
     - Output register with its handshake, fed from the response buffer with
       bypass
   * - ptw_fetch_arb
     - core
     - A two-entry fetch queue for each slice, context reads, table fetches
       in round robin, return of data by slice and walker, record of the AXI4
       IDs outstanding
   * - ptw_axi_rd
     - fabric
     - AR and R channels, word select, and the two asynchronous FIFOs
   * - ptw_ctx_table
     - core
     - 512 root pointers in two 256x64 SRAMs, even contexts in the first and
       odd ones in the second, reads for the slices and writes from
       configuration
   * - ptw_cfg
     - core
     - Packet decoder and encoder, registers, shootdown intake and completion
       packets
   * - ptw_sd_tracker
     - core
     - Eight shootdowns in order, slice notice, drain count, broadcast and
       completion
   * - ptw_ack_count
     - core
     - 36 acknowledgment counters and the reduction that completes a
       shootdown

4.2 Partition
-------------

Each slice holds the units in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ptw_slice_in
     - Boundary registers and the 16-entry request queue
   * - ptw_wc_pipe
     - Lookup, fill and invalidation pipeline over the four ways
   * - ptw_sram_256x128 (4)
     - Wrapper of one way's SRAM
   * - ptw_walk_sched
     - Miss allocation, merge of misses into a walk of the same page, fetch
       arbitration among the walkers
   * - ptw_walker (WALKERS)
     - One four-level walk
   * - ptw_slice_sd
     - Shootdown handling, walk epochs, drop marks and drain report
   * - ptw_slice_out
     - Merge of hit and walk responses, output boundary registers

4.3 Wrappers
------------

Every SRAM, clock gate and synchronizer stands behind one of the wrappers in the
following table.

=================  ==========================================================
Wrapper            Contents
=================  ==========================================================
ptw_sram_256x128   one fakeram_256x128 macro, a walk-cache way
ptw_sram_256x64    one fakeram_256x64 macro, half of the context table
ptw_clock_gate     one ICGx1_ASAP7_75t_L with its test enable
ptw_sync           two-flip-flop synchronizer of a level
ptw_reset_sync     reset synchronizer with its scan bypass
ptw_async_fifo     eight-entry FIFO with Gray pointers through ptw_sync
=================  ==========================================================

Units at both levels share two common blocks. ``ptw_top_fifo`` is a synchronous
FIFO with one-hot pointers, and ``ptw_rr_arbiter`` picks one request in round
robin.

5 Walk cache and hit path
=========================

5.1 Walk cache
--------------

Each slice has a walk cache of 256 sets of four ways. One 128-bit word in each
way holds a valid bit, the context number, the tag and the 64-bit leaf entry.
The slice number is the XOR of all 18 bit pairs of the virtual page number, so
the four pages of every aligned group of four fall in four different slices. The set index is
page-number bits 9 to 2 and the tag is bits 35 to 10. The slice recovers bits 1
and 0 from its own number and the upper bits.

The SRAM read, the tag compare and the way select are done in one cycle. A fill
goes to an invalid way, or else to the way named by a round-robin pointer. The
SRAMs are single-port, so a fill, an invalidation, a sweep write, the re-lookup
of a waiting miss and the output of a walk response each take a lookup slot that
the slice asks the top for. A request that arrives always gets the SRAM in the
cycle after it is sampled.

5.2 Hit path
------------

A hit returns in eight cycles without contention. The request is taken at the
pin in cycle 0, and rsp{k}_valid is high in cycle 8. The following table gives
the work of each cycle, where cycle n follows clock edge n.

.. list-table::
   :header-rows: 1
   :widths: 8 48 44

   * - Cycle
     - Work in the cycle
     - Register loaded at its end
   * - 0
     - Handshake at the pin, slice hash on the input side
     - Port register (ptw_req_port)
   * - 1
     - Pool write or bypass, matching, select of the granted head register
     - Request crossbar register (ptw_top_lane), at the south end
   * - 2
     - Wire up the spine to the slice
     - Slice input register (edge E)
   * - 3
     - Queue bypass, SRAM address and enable
     - SRAM input (E+1)
   * - 4
     - SRAM read, tag compare, way select
     - Hit register (E+2)
   * - 5
     - Response merge
     - Slice output register (E+3)
   * - 6
     - Wire from the slice, response buffer write with bypass
     - Response register of the port (ptw_rsp_xbar)
   * - 7
     - Wire to the pin
     - Output register (ptw_rsp_port)
   * - 8
     - rsp{k}_valid is high
     -

Of the nine cycles allowed, one is kept for a repeater stage on the far slice's
wires. The matching uses only registered state and the port register, and the
head registers hold the request data, so the grant path is the matching followed
by a five-way select.

The request crossbar registers stand at the port end of the spine with the
pools and the matching, and cycle 2 is the wire from them to the slice. The
plan's rule that a top register facing a partition is placed near it applies
to the slice's reset register and to the registers that capture the slice's
credit, slot and shootdown outputs, and not to the request crossbar registers.
The response lane is captured in the response buffers at the south end, after
the wire of cycle 6.

5.3 Request side
----------------

Each request port holds 48 requests, in a pool of 44 entries shared by four
order lists, one for each slice, and one head register for each list. Each list
keeps its oldest request in its head register and links the others through the
pool. After the head is granted, the head register is refilled from the pool in
the next cycle. A list whose head register is refilling offers the entry that
is read in that cycle, so a list can be granted in consecutive cycles. A request
in the port register whose list is empty is eligible in the same cycle.

The next free entry is held ready in a register, so an append needs no search
in its cycle. A search over the other free entries, in groups of eight, loads
that register again after each use. The port's ready is registered and is high
when the pool can take two more entries and the block is out of reset with its
sweeps done. The write enables of the pool entries go through
``ptw_clock_gate``.

In every cycle ``ptw_req_xbar`` chooses a maximum-size matching between the four
ports and the four slices, with at most one grant for each port and each slice.
It chooses among the 24 permutations and rotates its first choice every cycle
for fairness. Port p and slice s are eligible together when the list of p for s
has a head or a bypass, s has a request credit and p has a free response
reservation. A slice with a queued slot request gets its slot instead and takes
no request in that cycle. A slot that may carry a response also removes its port
from that cycle's matching and reserves the port's response slot.

5.4 Response side
-----------------

For each slice, ``ptw_rsp_xbar`` keeps a delay line of the port reserved by each
grant, so the top knows which port a slice output belongs to when it arrives at
its fixed latency. Each port has a response buffer of 7 entries ahead of its
output register and 8 reservations. The matching and the slot reservations
ensure that at most one response is written into a buffer in a cycle. A
reservation is held from the grant until the response is handed over at the
pin, so it covers the responses in flight, in the buffer and in the output
register, and the allocator grants a port only while it has one free. Eight
reservations are exactly enough for one grant a cycle to each port. The output
register holds one reserved response whenever the buffer holds any, so the
buffer needs one entry fewer than the reservations. A reserved slot that
returns no response frees its reservation at that time.

A hit under a miss is answered at once, so responses can leave a port out of
order. They are matched by the requester's tag.

6 Walks and faults
==================

A miss takes a free walker. The walker reads the context's root pointer from the
context table and then fetches one entry at each of the four levels, at the
table base plus eight times the index. The indices are virtual-address bits 47
to 39, 38 to 30, 29 to 21 and 20 to 12. Every table fetch is a single-beat
32-byte AXI4 read, and the master keeps the 64-bit word that holds the entry.

A walk ends in one of the four outcomes in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Status
     - Cause
     - Cache
   * - OK
     - Every entry on the path is valid and the last one is a page
     - Filled, then the response is sent
   * - CTX_FAULT
     - The valid bit of the root pointer is clear
     - Not filled
   * - XLATE_FAULT
     - An entry whose bits 1 and 0 are not both set, which covers a clear
       valid bit, a block entry above the last level and a last-level entry
       that is not a page
     - Not filled
   * - BUS_ERROR
     - An AXI4 response other than OKAY, or a fetch during or just after a
       fabric reset
     - Not filled

A walk that ends in a fault or a bus error responds and never fills, so a page
that is mapped later is walked again on its next request.

A miss to a page that a walker is walking waits for that walker and takes its
result. A miss whose page was filled between its own lookup and its arrival at
the scheduler goes back for a fresh lookup. No miss joins a walker that has
already filled. One page is therefore never filled twice into a set, and no
waiter is left without a response. While every walker is busy, misses wait in
the 16-entry request queue and are looked up again when a walker frees, and the
hits behind them go ahead.

7 Shootdowns
============

7.1 Steps
---------

A shootdown is handled in five steps.

1. The configuration interface delivers it to the tracker, which holds up to
   eight. A shootdown that finds eight held is answered with SD_BUSY at once
   and dropped, so a full tracker never stalls cfg_in. Every accepted
   shootdown takes the next 16-bit sequence number.
2. The tracker sends the oldest shootdown not yet sent to all four slices in
   the same cycle, and the next one only after all four have applied it. Each
   slice applies it in order with its lookups. It invalidates the matching
   cache entries, treats lookups that match it as misses until it is applied,
   and marks the matching walks that began before it as dropped. A dropped
   walk never fills and never responds with its current result. It restarts
   once its outstanding fetch has returned, and its waiters keep waiting. A
   dropped walk that has already answered every request and has no waiter
   left ends instead. A walk that completed before the shootdown and matches
   it is redone instead of answered.
3. Once every slice has applied it, and every response written into a
   response buffer before the last slice applied it has been handed over at
   its pin, the tracker puts it on inv_valid and inv_data for one cycle.
4. Every endpoint port acknowledges the invalidations in the order of the
   bus, with one pulse on its bit of ack_valid.
5. The shootdown completes once all four slices report that every walk that
   began before it has retired or been dropped, and every port enabled in
   PORT_ENABLE has acknowledged it. Completions leave in order as SD_DONE packets on cfg_out.

A slice reports a shootdown applied once no cache entry matches it and every
response that the slice produced before the shootdown arrived has left on its
output lane. It reports the shootdown drained once every walk that began before
it and was not dropped has retired. Both reports are pulses in shootdown order.

7.2 Acknowledgment counters
---------------------------

Each of the 36 endpoint ports has a 4-bit counter of the broadcasts that it has
not yet acknowledged. A broadcast adds one to every port's counter, enabled or
not, and the counter saturates at 15. A pulse takes one away. A pulse on a
counter at zero, counted before a broadcast in the same cycle, sets the port's
bit in PROTO_ERROR and is otherwise ignored.

Because every port acknowledges in bus order, port p has acknowledged the oldest
broadcast shootdown once its counter is at most one less than the number of
shootdowns broadcast and not yet completed. Only the enabled ports are required.
A port's enable bit can be set only while its counter is zero, so a pulse that a
port owed from before can never be taken for a later shootdown. ACK_CLEAR clears
the counter of a disabled port. Management writes it only while that port is
held in reset or its link is down, so that no broadcast reaches the port between
the clear and the enable. After a core reset every port is disabled, and
management sends no shootdown until every port has been reset or has sent every
acknowledgment that it owed from before the reset. The procedure is given in
Cranefly-PTW Interface, Section 9.2.

From release 1.3 (ECO 1), the register ACK_PENDING gives software the ports
that hold a completion back. Its bit p is the term of the completion check for
port p: the port is enabled and has not acknowledged the oldest shootdown that
has been broadcast and has not completed. The bits read 0 while no broadcast
shootdown is outstanding. The register read takes the 36 terms from the
acknowledgment counters into the configuration decoder's read multiplexer,
which adds no register. From the same release the ID register reads revision 2
in its upper word. Both are specified in Cranefly-PTW Interface, Sections 9.1
and 9.3. The change is made by ECO on the routed top of release 1.2, as the
Flow Library's ECO section gives, and the partition is unchanged.

7.3 Order of context writes
---------------------------

A context-table write is in the SRAM before the configuration decoder takes the
next packet, and its ACK is sent after the write. A shootdown that follows a new
root pointer therefore never lets a walk read the old one.

7.4 Rules from the models
-------------------------

The shootdown protocol and the slice pipeline that reads and writes the cache
are checked by the Murphi models of Cranefly-PTW Shootdown and Slice Models,
with ``make model``. The models fixed the rules in the following list. Each
rule, when removed, gives the counterexample named after it in that record,
Section 5.

- A fill whose page a shootdown being applied covers waits until that
  shootdown is applied, and so does a fill to a set that the invalidation
  pass has not yet finished. Other fills take turns with the pass at the free
  slots, so finished walkers retire and waiting misses get a walker during a
  long context pass. Otherwise a line filled during the
  apply is missed by a later lookup of the page, which is treated as a miss,
  and its walk fills the page a second time (no_apply_fill_wait and
  no_pipe_fill_wait).
- A walker that a shootdown dropped keeps its page for the merge. A second miss
  to that page joins it and waits for the restart, rather than starting a
  second walk of the page (no_dropped_merge).
- A lookup of a page that a shootdown covers, which reads a set after the
  shootdown arrived and before the shootdown's invalidation write of that set,
  misses. A response on out_valid in the cycle of sd_applied counts as after
  the shootdown, so a hit from that read would leave a stale translation
  (no_forced_miss).

The rules for the port enable after a core reset and for ACK_CLEAR in Section
7.2 come from the same models (case5_as_worded and clear_as_worded).

8 Floorplan
===========

8.1 Partition outline
---------------------

The partition is sized for 54% starting utilization, counted as standard cells,
taps and macros over the core at the start of global placement, with every
flip-flop counted as the scan flip-flop that replaces it. The floorplan takes
the cell area from the synthesized netlist. The following table gives the
areas with WALKERS = 12.

=====================================  =======  ==============
Item                                   Count    Area
=====================================  =======  ==============
Standard cells after the scan swap     11,261   2,100 um2
Taps and end caps                      3,000    87 um2
256x128 SRAMs, 16.72 x 84.0 um         4        5,618 um2
Sum                                             7,806 um2
=====================================  =======  ==============

The SRAM row, and not the cell area, sets the width. Each macro has 267 signal
pins on M4 along its west edge, which escape on M5 in a slot west of the
macro. Four macros with slots of 14.04 um need 123.04 um, which the macro
grid of 0.432 um rounds to 123.12 um. Each macro's west edge is then snapped
down to the macro grid, so the slots are 13.82, 13.96, 14.38 and 13.95 um
wide, and every pin escapes (no routing violation in the partition's runs). A
square core at 54% would be 120.2 um wide, narrower than the row. The core
therefore takes the row's width and the height that the area needs, and it is
123.1 um wide and 117.9 um high. With a margin of 2.16 um on each side, the
partition is 127.44 um by 122.26 um. The table gives the floorplan's
estimate, which reads 53.8% over this core. Counted from the placed cells at
the start of global placement, the utilization is 54.0%. The outline is held
from the RTL freeze, because the top's partition column is built on it, so a
later RTL change moves the utilization and not the outline.

The four SRAMs stand in R0 in one row along the south edge, on a pitch of about
30.8 um, with their west edges at 15.98, 46.66, 77.76 and 108.43 um in the
partition's coordinates. Each way's tag compare lies in its slot. The way
select and the rest of the logic lie north of the row and west of it. All
partition pins are on the west edge, which abuts the spine, and on M4. The pin
placer sets their order after the first global placement. Signals use M1 to
M6.

8.2 Die
-------

The die is a 2:1 rectangle with its long side north to south. The four
partitions stand in one column along the east side, and the spine to their west
holds all the top's logic over the full height. The height follows from the
column as the following table shows, and the width is half the height.

==========================================  ==========
Item                                        Height
==========================================  ==========
Margin at the south edge                    2.16 um
Four partitions                             4 x 122.26 um
Channel between u_slice0 and u_slice1       35.16 um
Channels between the other partitions       10.90 and 10.82 um
Margin at the north edge                    2.30 um
Die height                                  550.37 um
==========================================  ==========

The north margin holds the margin of 2.16 um and the rounding of the die height
to the macro grid. The die is therefore 275.18 um by 550.37 um. With a margin
of 2.16 um at the west and the east edge, the spine is about 143 um wide. The
channels between the partitions hold no cells of the top, so all its logic
stands in the spine. The top routes signals on M2 to M7 and keeps M8 and M9 for
power.

8.3 Partition column
--------------------

The partitions are placed as the following table gives, with each lower-left
corner in die coordinates.

=========  ==================  ===========  ===========================
Instance   Lower-left corner   Orientation  SRAM row
=========  ==================  ===========  ===========================
u_slice0   145.58, 425.81 um   R0           south edge, on the channel
u_slice1   145.58, 268.39 um   MX           north edge, on the channel
u_slice2   145.58, 135.31 um   R0           south edge
u_slice3   145.58, 2.16 um     R0           south edge
=========  ==================  ===========  ===========================

The channel between u_slice0 and u_slice1 is 35.16 um high and holds the
keep-out. The other two channels are plain channels of 10.9 um. The SRAM rows
of u_slice0 and u_slice1 both border the wide channel, so the keep-out sits
beside the SRAM power of two partitions.

8.4 Keep-out
------------

A keep-out of 25 um by 25 um on all layers is reserved for the switch's process
and thermal monitor at the die's hot spot. The partitions are denser in power
than the spine in SRAM power, and the keep-out stands in the wide channel, about
5 um from each partition, in the north half and away from the die's center.

Along the channel it stands at the hot spot of the power map of the first top
placement (``make power-map-top``). The map takes each instance's power from
the layout tool at the slow corner with a switching activity of 0.1 at every
input, maps the routed partition into its four copies, and spreads the stated
SRAM power over each macro. Over a strip of the keep-out's width that covers
the channel and both bordering SRAM rows, the power has four near-equal
plateaus, one over each SRAM column. The keep-out stands over the third SRAM
column, 69.55 um from the column's west edge, where the strip draws 6.06 mW,
against 4.40 mW at the middle of the column. It spans x from 215.14 to
240.14 um and y from 395.71 to 420.71 um, with its center at 227.6, 408.2 um.
The power mesh leaves it out, and the invalidation bus and the acknowledgment
reduction are routed around it.

A corridor of the keep-out's height, 25 um, leads from the keep-out's east
edge to the die's east edge, the nearest one, over x from 240.14 to 275.18 um,
so that the switch can bring the monitor's supply and signals in at the
block's edge. It is blocked on every layer like the keep-out, the power mesh
leaves it out, and the one bump site whose pad would reach into it (VSS at
275, 425 um) is dropped. Cranefly-PTW Integration Notes, Section 3, gives its
use and the feed of the straps that it cuts.

At that activity the densest 25 um square of the whole die, 1.05 mW, lies in
the spine near mid-height on the AXI4 master's registers, against 0.91 mW for
the densest square in the partition column.

The map was then repeated with the workload's own activity (``make
power-map-workload``). It takes each instance's power from the sign-off's
power check on the sustained hit workload, both levels' tables mapped as
above, and holds the map's total to the sign-off's figure within 0.5%. On run
11 the map reads 121.5 mW, equal to the sign-off's within 0.001%. The SRAMs carry 80% of
that power, so the map follows their outlines. Smoothed for heat spreading
(Gaussian, sigma of 20 and 40 um, no power beyond the block's outline), the
peak lies on the second and third SRAM of each partition's row, and the four
copies' peaks agree within 1.4%. The spine's highest point is on the context
SRAMs, 21% under the partitions' peak at a sigma of 20 um.

The hot spot therefore lies in the partition column on the SRAM rows, where an
all-layer keep-out cannot stand inside a hardened partition. The wide channel
is the nearest place that two SRAM rows border, and the keep-out stays where
the first map put it. Along the channel at the keep-out's height, the smoothed
map is flat within 1.7% from x = 180 um to 223 um, and the keep-out reads 0.5%
(sigma 20 um) and 2.0% (sigma 40 um) under the best point there. Where the
block's edges are taken to reflect heat instead, the peak moves to the east
margin and the keep-out reads 5% to 7% under the best point at its height.
Both maps rest on the SRAMs' stated power (3 mW and 1.5 mW a macro on top of
their Liberty power), so they are estimates. The map of run 11 is
``runs/pictures/cranefly_ptw_workload_power_map.png``.

8.5 Spine
---------

The spine is arranged by data flow from south to north, as the following table
gives.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - South end
     - Request and response ports with their pins on the south edge, the
       request pools, the matching and the request crossbar registers, the
       response buffers
   * - Middle, at the west edge
     - Fetch arbiter, AXI4 master and configuration with their pins on the
       west edge, the two context-table SRAMs, the clock and reset pins
   * - North half
     - Shootdown tracker and acknowledgment counters with their pins on the
       north edge

Pins on the west edge are on the horizontal layers M4 and M6, and pins on the
north and south edges on the vertical layers M5 and M7. The east edge abuts the
partition column and holds no pin.

Each slice's reset register and the registers that capture the slice's credit,
slot and shootdown outputs stand in a band of the spine beside the west edge of
its partition. The plan's rule that a top register facing a partition is placed
near it applies to these registers, and not to the request crossbar registers.
Those stand at the south end with the pools and the matching, and cycle 2 of the
hit path is the wire from them up the spine to the slice.

9 Clock
=======

9.1 Entry points and partition pin
----------------------------------

core_clk enters at the middle of the west edge (y = 275.20 um) on M4, and
fabric_clk north of it (42.09 um north in release 1.5). fabric_clk serves only the AXI4 side of the
read master. Each partition takes core_clk at one pin on its west edge on M4,
which the pin placer puts inside the partition's band of registers: at
y = 97.55 um of its 122.26 um in release 1.5, and at 101.00 um in releases
1.1 to 1.4. The top's fabric_clk pin and every other pin but core_clk's are
also placed by the pin placer within their groups' spans, so they move when a
netlist changes (Cranefly-PTW Integration Notes, Section 2.2).

The partition's registers lie north of its SRAM row, whose macros reach
y = 86.16 um, and in the slots between the macros. On release 1.4's layout
the pin stood inside the band of registers, 18.8 um below the latest of them. A pin at the middle of
the west edge would move the north pair of partition pins 39.9 um nearer to
the top's clock pin and the south pair as much farther, which shortens the
longest path from 397.2 to 357.5 um, 14.8 ps at the slow corner. Inside the
partition the clock would then climb 40 um beside the first SRAM's pins
before it reaches a register. In a trial layout of the partition with the
pin at y = 61.12 um, its view's insertion rose from 145.9 to 175.4 ps to
179.8 to 210.5 ps, 34.5 ps more at its midpoint. The pin therefore stays in
the register band. The Cranefly-PTW Flow Library, Section 5, gives the
derivation and the trials.

9.2 Top
-------

The partitions' registers are the top's farthest, since every path to them
adds the partition's own insertion to the way across the spine. The top's
tree therefore grows from the clock pin to the four partition pins and to the
top's registers and clock gates in one build of the tree builder, with the
partition pins carrying the insertion of the partition's slow view. The
builder balances the top's registers against the partitions' registers and
lets the clock gates' own trees start early. The context SRAMs leave the net
for the build and are then clocked from a buffer beside the leaf buffer that
lies nearest to each SRAM's clock pin, so that each is clocked with the
registers around it.

A trunk of its own to the partitions, built by script ahead of the builder's
tree for the top's registers, was tried three times (Cranefly-PTW Flow
Library, Section 5.4). It brought the port registers' mean arrival at the
clock-tree stage from 408.1 to as low as 356.3 ps. Each time the top's own
tree, grown apart from the partitions, shared less of its path between
registers, and the layout lost 5 to 18 ps of setup slack and needed 228 to
399 more hold buffers. None was adopted.

Mode shift clocks core_clk and fabric_clk together, in phase, and the
fabric_clk registers sit next to their pin, so their tree is about 200 ps
shorter than core_clk's. After the build, delay cells (BUFx4) at the fabric_clk
root bring its mean register arrival to within 8 ps of core_clk's. A tree of
the same depth as core_clk's would cost more cells for the same delay, and a
bound on the crossings in mode shift alone would leave capture paths from
fabric to core registers without a hold check.

9.3 Partition
-------------

The partition's tree is the tree builder's, grown from the clock pin across
the register band, with the SRAMs clocked from a buffer beside their nearest
leaf buffer as at the top. Most of the partition's registers sit behind clock
gates, and the builder balances the gates' own trees against the rest of the
tree only when it grows the whole tree in one build. Five scripted structures
were timed against it at the clock-tree stage, and each was later (Flow
Library, Section 5.4).

9.4 Clock crossings
-------------------

core_clk and fabric_clk are asynchronous in mode func. Every crossing passes
a ``ptw_sync`` synchronizer or is a word of a ``ptw_async_fifo``. A FIFO word
is written on the same fabric_clk edge that advances the Gray write pointer,
and the read side takes it only once that pointer has passed the two
core_clk stages of ``ptw_sync``, so the word has at least two core_clk
periods from its write to the register that captures it. The constraints
bound every crossing path by one core_clk period without clock latency
(``set_max_delay 1111 -ignore_clock_latency``) and lift its hold check, which
leaves the word half its window.

A Gray pointer's bits must reach the synchronizer less than one period of the
clock that changes them apart, or one sample can catch two bits changing.
With the crossing bound alone, a pointer that core_clk changes could have one
bit at 1,100 ps and the next at 15 ps, and a fabric_clk edge between the two
would take a code that is neither the old pointer nor the new one. The
pointer bits are therefore bounded by half a core period (555 ps) to their
first synchronizer stage, whatever their least delay. A synchronized pointer
trails the true one by up to three periods of the clock that it is
synchronized to.

9.5 Port budget reference
-------------------------

The port budgets count from the mean clock arrival over all of a clock's
registers at the top, which the constraints take from the sign-off command's
helper in each mode and corner, so every corner has its own reference. The
mean over the port registers alone differs from it by a few ps (394.1 against
391.1 ps for core_clk at the slow corner in release 1.3), and the
Cranefly-PTW Integration Notes, Section 5, give both at every corner.

10 Power
========

The top has a mesh on M8 and M9 that covers the die except the keep-out and
its corridor. It is fed on its M9 straps at the bump sites that the top's
power-grid script places, which are the sources of the drop analysis. A
partition's grid has rails on M1 and M2 and straps on M5 and M6, and its
supply pins are on M6. The spine's rows have the same rails and straps, and
via stacks join both to the mesh.

The static drop limit of 3% of the supply on each rail is shared between the
levels, since their drops add. The following table gives the shares and the
macro powers that the analysis assumes.

===============================  ==============================
Item                             Figure
===============================  ==============================
Static drop in a partition       1% of the supply, each rail
Static drop at the top           2% of the supply, each rail
Each 256x128 SRAM                3 mW
Each 256x64 SRAM                 1.5 mW
SRAM power in a partition        12 mW
SRAM power in the block          51 mW
===============================  ==============================

LVT is the base threshold and RVT is free. SLVT is held to 32% of the cells or
fewer at each level.

11 Test
=======

The design has full scan in 24 chains, 22 on core_clk and two on fabric_clk.
Every slice has four core_clk chains, and the top continues each of them
through a segment of its own core_clk flops to its scan output, so that all 22
core_clk chains are of one length and the shift time of a pattern is set by
about 1,510 flops. The top adds six core_clk chains of its own flops alone and
two fabric_clk chains. The assignment of chains to scan ports is given in
Cranefly-PTW Interface, Section 1.3. No chain crosses a clock domain or ends on
the first stage of a synchronizer.

The chains are stitched by location after the first global placement, and
stitched again in the built clock tree's order at the clock-tree stage, with
the same ports and lengths. Consecutive flops then share a leaf net wherever
the tree allows, so that a scan link sees the skew and derate of a leaf and
not of two far branches. A chain passes from a partition to the top's flops
with no lockup latch, and the order settles that link: the partition's chain
comes first. Its last flop is clocked about 13 ps after the top's mean
register arrival in run 12, and it launches through the
partition's output path and the top's buffered wire, so the capturing top flop
has the later data. None of the 16 links needed a hold buffer in release 1.1.
A lockup latch would add a latch to the netlist and to the sign-off's list of
allowed latches for no gain at these links.

Clock gates are ICG cells behind ``ptw_clock_gate`` and pass the clock while
scan_en is 1. The reset synchronizers are bypassed by scan_mode, so the reset
pins are controllable during test.

Mode shift times core_clk and fabric_clk as one in-phase pair. The top's
core_clk tree is about 200 ps longer than its fabric_clk tree as built, so
the clock-tree stage delays the fabric_clk root with tree cells until the mean
register arrival of the two clocks lies within 8 ps at the slow corner. The
functional paths between the domains then meet hold in shift with few
buffers, although they carry nothing while scan_en is 1. The reset pins'
removal at the synchronizers is timed in shift as well. The layout repairs
hold on both, with func's hold false paths lifted, after the clock tree and
after global routing.

12 Sizes and margins
====================

12.1 Cells
----------

The requirements estimate about 24,000 cells a partition and 15,000 of the
top's own, about 111,000 placed cells in all. At RTL freeze the planned sizes
were corrected to the built design, and the specification's ceiling is twice
the planned size. The size check allows a synthesized netlist one and a half
times the ceiling in logic cells, buffers and ties aside.

==============  ==========  ========  =======  ======================
Level           Estimate    Planned   Ceiling  Synthesized at most
==============  ==========  ========  =======  ======================
ptw_slice       24,000      12,000    24,000   36,000
cranefly_ptw    15,000      44,000    88,000   132,000
All, placed     111,000     none      none     none
==============  ==========  ========  =======  ======================

The partition's planned size follows from the walker count. Trial synthesis of
the partition gave 9,829 cells with 8 walkers and 12,367 with 12, so each
walker adds about 635 cells. WALKERS is set to 12, the most that the plan
accepts, and the partition therefore holds about 12,000 cells and never the
24,000 first estimated.

The top's planned size follows from the request pools. The cycle model of
Section 12.3 needs 48 requests a port for the throughput goal, where the first
estimate of 15,000 cells counted a four-entry queue for each port and slice.
Neither level was shrunk or padded to meet its count.

The request side of the top has grown since the estimate. Its storage alone is
given in the following table.

=======================================  ============================  =============
Storage                                  Count                         Flip-flops
=======================================  ============================  =============
Request pools, entry data                4 ports x 44 x 61 bits        10,736
Request pools, list links                4 ports x 44 x 6 bits         1,056
Head registers                           4 ports x 4 lists x 61 bits   976
Response buffers                         4 ports x 7 x 80 bits         2,240
Response output registers                4 ports x 80 bits             320
Sum                                                                    15,328
=======================================  ============================  =============

The request pools hold about 12,000 of the top's 20,518 registers, and the
throughput goal of Section 12.3 needs them. Each port also reads one entry out
of 44 in every cycle to refill a head register. The top's own count is
therefore about three times the estimate of 15,000. The top's wide
load-enabled registers take clock gates in place of enable multiplexers, its
slot queues shift toward their head, and its fetch queues hold two entries,
which brought the synthesized top under 45,000 logic cells, the ceiling that
stood before the planned sizes were corrected.
The measured counts are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 26 24

   * - Level
     - Estimate
     - Specification
     - Measured
     - Source
   * - ptw_slice, WALKERS = 8
     - 24,000
     - 24,000, planned 12,000
     - 9,829 cells
     - trial synthesis
   * - ptw_slice, WALKERS = 12
     - 24,000
     - 24,000, planned 12,000
     - 12,367 cells
     - trial synthesis
   * - ptw_slice, WALKERS = 12
     - 24,000
     - 24,000, planned 12,000
     - 11,383 cells, 3,419 registers
     - the flow's synthesis
   * - cranefly_ptw, own cells
     - 15,000
     - 88,000, planned 44,000
     - 43,627 cells, 20,518 registers, under the ceiling at sign-off
     - the flow's synthesis, partitions timed by their slow view
   * - All levels
     - 111,000
     - none
     - about 89,000
     - the flow's synthesis, four partitions and the top
   * - Each level, routed
     - none
     - none
     - 14,356 a partition and 73,117 of the top's own, 130,541 in all, fill, taps and macros aside
     - final netlists, ``make measure-level-slice measure-level-top``

12.2 SRAMs
----------

The block holds 18 SRAM macros, as the following table gives. Their views are
abstract and have a typical corner only, so every timing and power figure that
rests on them is an estimate.

=================  ======  ================  ===========  =====================
Macro              Count   Size              Signal pins  Use
=================  ======  ================  ===========  =====================
fakeram_256x128    16      16.72 x 84.0 um   267          walk-cache ways
fakeram_256x64     2       16.72 x 42.0 um   139          context table
=================  ======  ================  ===========  =====================

12.3 Request pool
-----------------

The request side was sized in two steps for the workload run. Every port offers
a request in every cycle, and the slice of each request is drawn independently
and evenly from the four. Every request hits.

The first step is the cycle model of the pool sizing script,
``model/request_pool.py``. It holds each port's pool with its four order lists
and a refill bubble, which lets a list be granted at most every other cycle,
the maximum-size matching with its rotating first choice, and the registered
ready that needs room for two entries. The following table gives the throughput
of the block in that model at each storage size.

.. list-table::
   :header-rows: 1
   :widths: 52 22 26

   * - Request storage
     - Entries
     - Translations a cycle
   * - One four-entry queue for each port and slice, separable allocator
     - 16 a port
     - about 3.03
   * - Shared pool with four order lists and the refill bubble
     - 56 a port
     - 3.96 to 3.97

The pool of 56 gives 3.961 to 3.972 translations a cycle over three seeds of
100,000 cycles against the goal of 3.95. Pools of 40 and 48 entries give about
3.95 and 3.96 in the same model, and the spread between seeds is about 0.01.

The second step is the RTL as built. It has no refill bubble, since a list
whose head register is refilling offers the entry read in that cycle, and it
holds 48 requests a port, 44 in the pool and four in the head registers. A
cycle-accurate simulation of the top's RTL with a model of the slices, under
the same traffic, gives 3.9646 translations a cycle over 200,000 cycles and
3.9508 over a window of 20,000 cycles. The bench run that enters the figure is
given in Section 13.

12.4 Other sizes
----------------

The remaining sizes and margins are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Item
     - Figure
     - Derivation
   * - Hit latency
     - 8 of 9 cycles
     - Eight register stages from pin to pin, one cycle kept for a repeater
       stage
   * - Response buffer
     - 7 a port, 8 reservations
     - A reservation is held from the grant to the handover at the pin, so
       eight are exactly enough for one grant a cycle to each port. The
       output register holds one of them, so the buffer needs seven entries.
       A stall of rsp{k}_ready holds back the port's grants at once
   * - Request credits
     - 16 a slice
     - One for each entry of the slice's request queue, well above the loop
       from grant to credit return of a hit
   * - Fetch queue
     - 2 a slice
     - Fetch credits, one a queue entry. The AR channel takes one fetch a
       fabric cycle for all four slices, so each slice's share is about one
       fetch in five core cycles, and two entries cover the credit loop at
       that rate
   * - Walkers
     - WALKERS = 12
     - Set after trial synthesis at about 635 cells a walker, the most that
       the plan accepts. The count sets the miss throughput
   * - AXI4 reads outstanding
     - 4 x WALKERS, 48
     - One a walker, the ID being the slice and walker numbers
   * - Asynchronous FIFOs
     - 8 entries
     - AR from core to fabric, R from fabric to core
   * - Shootdowns held
     - 8
     - Tracker entries, sequence numbers of 16 bits
   * - Acknowledgment counters
     - 4 bits
     - An enabled port owes at most eight, a disabled one saturates at 15
   * - Partition boundary
     - 0.667 ns
     - The top takes 60% of the 1.111 ns period on each boundary path, so the
       partition's external delay is 0.667 ns in both directions
   * - Static drop
     - 1% and 2%
     - The 3% of each rail shared between the partition and the top
   * - SLVT share
     - 32% of cells
     - At most, at each level

12.5 Stage margins and wire estimates
-------------------------------------

Each stage of the layout repairs setup to a margin of its own and hands the
next stage a worst slack that differs from the signed-off one. The repair
margins are 30 ps at the top's placement (the partition's placement repairs
design rules only), 20 ps after the clock tree and 10 ps on global routes. On
global routes the partition repairs only failing paths, so that the clock-tree
stage's slack is the one that routing keeps. Detailed routing starts only from
global routes whose worst setup slack is -25 ps or better. A hold margin of
15 ps in the partition and 10 ps at the top is kept at the fast corner.

Each stage also has a written setup margin, the signed-off worst setup slack
minus the stage's, by which its slack predicts sign-off. The margins were
derived from the offsets of runs 07 and 08, as the mean of the two levels'
offsets rounded to 5 ps, and they are held in one table that ``make
measure-stages`` reads. Only the clock-tree stage is judged, within 30 ps at
both levels. The derivation, the table and the prediction on the release run,
which the margins were not set from, are given in the Cranefly-PTW Flow
Library, Section 3.

The technology set-up gives each routing layer a resistance and capacitance
for the estimates before extraction, fitted to the extraction of the routed
partition of run 08. The compared delay, the error on a layout that the values
were not fitted on, and the cause of the remaining error are given in the
Cranefly-PTW Flow Library, Section 2.

13 Measured results
===================

The figures in the following table are measured by the named runs and are
entered as the runs pass. Run 11 is the release run.

.. list-table::
   :header-rows: 1
   :widths: 34 20 28 18

   * - Figure
     - Target
     - Run
     - Measured
   * - Hit translations a cycle
     - 3.95 or more
     - test=workload, run 15
     - 3.9688
   * - Hit latency without contention
     - 9 cycles or fewer
     - test=workload, run 15
     - 8 cycles
   * - Cells, partition and top
     - Section 12.1
     - sign-off of each level and final netlists, run 15
     - 11,414 and 46,334 logic cells synthesized; 13,280 and 64,621 placed, 117,741 in all
   * - SLVT share, each level
     - 32% or less
     - final netlists, run 15
     - 0.6% and 5.3%, 3.1% in all
   * - Partition utilization at the start
     - 54%
     - first placement
     - 54.0%
   * - Static drop, partition
     - 1% or less
     - partition sign-off, run 15
     - 0.19% VDD, 0.22% VSS
   * - Static drop, top
     - 2% or less
     - top sign-off, run 15
     - 0.81% VDD, 0.90% VSS
   * - Worst setup and hold slack, modes func and shift
     - 0 ps or more
     - sign-off of each level, run 15
     - slice +74.4 and +12.9 ps, top +67.6 and +12.1 ps
   * - Power in the workload
     - none
     - sign-off of each level, run 15
     - 24.61 mW a partition, 121.7 mW for the block
   * - Scan chain lengths
     - none
     - ``make scan-shift``, run 15
     - 854 and 855 in the partition; 1,508 through each partition chain, 1,509 and 1,510 on the top's own core_clk chains, and 501 on fabric_clk
   * - Protocol models
     - no error, no deadlock
     - make model
     - no error in the four configurations, and every configuration with a
       fix removed shows its failure
