======================
Cranefly-PTW Interface
======================

1 Top-level ports
=================

1.1 Conventions
---------------

Cranefly-PTW takes translation requests on four request ports, returns
translations on four response ports, broadcasts invalidations to the 36 endpoint
ports of the switch and takes their acknowledgments. It is configured through an
in-band packet interface and reads page tables through an AXI4 read master.

Every valid and ready pair transfers one word at a rising edge of its clock at
which both are high. An output valid that the block raises stays high, with its
data unchanged, until the transfer, except when the logic behind it is reset.
The block's ready outputs are registered and never depend on a valid input in
the same cycle. The block takes a word only in a cycle of transfer and requires
nothing of an input valid in other cycles.

Budgets are the external delays in ps, counted against the mean clock arrival at
the port registers. The minimum external delay is 0, and every port sees a
BUFx2_ASAP7_75t_L driver and a load of 8 fF. The ready of a request port faces
the same port logic as the response outputs, so it is held to the output budget,
and the ready of a response port is held to the input budget.

1.2 Port list
-------------

The top level ``cranefly_ptw`` has the ports in the following table. The four
request and response ports are numbered k = 0 to 3. Pins on the west edge are
on M4 and M6, and pins on the north and south edges on M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 20 10

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Edge
   * - core_clk
     - 1
     - in
     - 
     - 
     - west
   * - fabric_clk
     - 1
     - in
     - 
     - 
     - west
   * - core_rst_n
     - 1
     - in
     - asynchronous
     - 4000 in shift
     - west
   * - fabric_rst_n
     - 1
     - in
     - asynchronous
     - 4000 in shift
     - west
   * - scan_en
     - 1
     - in
     - both
     - 4000 in shift, held 0 in func
     - west
   * - scan_mode
     - 1
     - in
     - static
     - held 1 in shift, 0 in func
     - west
   * - scan_in
     - 24
     - in
     - Section 1.3
     - 4000 in shift
     - west
   * - scan_out
     - 24
     - out
     - Section 1.3
     - 4000 in shift
     - west
   * - req{k}_valid
     - 1
     - in
     - core_clk
     - in 600
     - south
   * - req{k}_data
     - 96
     - in
     - core_clk
     - in 600
     - south
   * - req{k}_ready
     - 1
     - out
     - core_clk
     - out 580
     - south
   * - rsp{k}_valid
     - 1
     - out
     - core_clk
     - out 580
     - south
   * - rsp{k}_data
     - 80
     - out
     - core_clk
     - out 580
     - south
   * - rsp{k}_ready
     - 1
     - in
     - core_clk
     - in 600
     - south
   * - inv_valid
     - 1
     - out
     - core_clk
     - out 610
     - north
   * - inv_data
     - 96
     - out
     - core_clk
     - out 610
     - north
   * - ack_valid
     - 36
     - in
     - core_clk
     - in 600
     - north
   * - cfg_in_valid
     - 1
     - in
     - core_clk
     - in 450
     - west
   * - cfg_in_last
     - 1
     - in
     - core_clk
     - in 450
     - west
   * - cfg_in_data
     - 64
     - in
     - core_clk
     - in 450
     - west
   * - cfg_in_ready
     - 1
     - out
     - core_clk
     - out 450
     - west
   * - cfg_out_valid
     - 1
     - out
     - core_clk
     - out 450
     - west
   * - cfg_out_last
     - 1
     - out
     - core_clk
     - out 450
     - west
   * - cfg_out_data
     - 64
     - out
     - core_clk
     - out 450
     - west
   * - cfg_out_ready
     - 1
     - in
     - core_clk
     - in 450
     - west
   * - axi_arvalid
     - 1
     - out
     - fabric_clk
     - out 530
     - west
   * - axi_arid
     - 6
     - out
     - fabric_clk
     - out 530
     - west
   * - axi_araddr
     - 48
     - out
     - fabric_clk
     - out 530
     - west
   * - axi_arlen
     - 8
     - out
     - fabric_clk
     - out 530, constant 0
     - west
   * - axi_arsize
     - 3
     - out
     - fabric_clk
     - out 530, constant 5
     - west
   * - axi_arburst
     - 2
     - out
     - fabric_clk
     - out 530, constant 1
     - west
   * - axi_arready
     - 1
     - in
     - fabric_clk
     - in 500
     - west
   * - axi_rvalid
     - 1
     - in
     - fabric_clk
     - in 500
     - west
   * - axi_rid
     - 6
     - in
     - fabric_clk
     - in 500
     - west
   * - axi_rdata
     - 256
     - in
     - fabric_clk
     - in 500
     - west
   * - axi_rresp
     - 2
     - in
     - fabric_clk
     - in 500
     - west
   * - axi_rlast
     - 1
     - in
     - fabric_clk
     - in 500, not used
     - west
   * - axi_rready
     - 1
     - out
     - fabric_clk
     - out 530
     - west

1.3 Scan ports
--------------

The scan ports are assigned to chains as the following table gives. Each
scan_out bit ends the chain that starts at the scan_in bit of the same index.

=================  ==========  ====================================================
Bits               Clock       Chains
=================  ==========  ====================================================
[4k+3:4k]          core_clk    the four chains of slice k, each continued through
                               a segment of the top's core_clk flops
[21:16]            core_clk    the top's six core_clk chains
[23:22]            fabric_clk  the top's two fabric_clk chains
=================  ==========  ====================================================

2 Partition ports
=================

The partition ``ptw_slice`` has the ports in the following table, all on its west
edge on M4 and all registered inside the partition. Every budget is 667 ps in mode
func, which is 60% of the core_clk period taken by the top, and 6000 ps in mode
shift.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Function
   * - core_clk
     - 1
     - in
     - Clock, on the 122.26 um west edge, at y = 97.55 um in release 1.5
   * - core_rst_n
     - 1
     - in
     - Synchronous reset, active low, from a top register
   * - slice_id
     - 2
     - in
     - Slice number, tied at the top
   * - scan_en
     - 1
     - in
     - Scan enable
   * - scan_in
     - 4
     - in
     - Chain inputs
   * - scan_out
     - 4
     - out
     - Chain outputs
   * - in_valid
     - 1
     - in
     - A request for a lookup
   * - in_slot
     - 1
     - in
     - An empty lookup slot granted to the slice, with in_valid at 0
   * - in_port
     - 2
     - in
     - Requesting port, or for a slot the slot_port that was asked
   * - in_data
     - 61
     - in
     - Request in the slice layout of Section 3.2
   * - in_credit
     - 1
     - out
     - Pulse, one request entry of the slice is free again
   * - slot_req
     - 1
     - out
     - Pulse, one slot is wanted
   * - slot_port
     - 2
     - out
     - Port for which a response slot is wanted, with slot_req
   * - slot_rsp
     - 1
     - out
     - The slot may carry a response for slot_port, with slot_req
   * - out_valid
     - 1
     - out
     - A response
   * - out_port
     - 2
     - out
     - Port of the response
   * - out_data
     - 80
     - out
     - Response in the layout of Section 4, slice field equal to slice_id
   * - fetch_valid
     - 1
     - out
     - A context read or a table fetch
   * - fetch_ctx
     - 1
     - out
     - The fetch is a context read
   * - fetch_walker
     - 4
     - out
     - Walker that asks
   * - fetch_addr
     - 45
     - out
     - Physical address bits 47 to 3, or the context number in bits 8 to 0
       with bits 44 to 9 at 0 for a context read
   * - fetch_credit
     - 1
     - in
     - Pulse, one entry of the top's fetch queue of this slice is free again
   * - fill_valid
     - 1
     - in
     - Data of a fetch
   * - fill_walker
     - 4
     - in
     - Walker that asked
   * - fill_error
     - 1
     - in
     - The fetch ended with a bus error
   * - fill_data
     - 64
     - in
     - Root pointer or table entry
   * - sd_valid
     - 1
     - in
     - A shootdown
   * - sd_data
     - 63
     - in
     - Shootdown in the layout of inv_data bits 62 to 0
   * - sd_applied
     - 1
     - out
     - Pulse, the shootdown is applied
   * - sd_drained
     - 1
     - out
     - Pulse, the walks before the shootdown have retired
   * - sweep_done
     - 1
     - out
     - Level, the reset sweep of the cache has finished

3 Requests
==========

3.1 Request word
----------------

A request on req{k}_data has the fields in the following table. The virtual page
number ``vpn`` is virtual-address bits 47 to 12.

===========  ============  =========================================================
Bits         Field         Use
===========  ============  =========================================================
[47:0]       va            virtual address, bits 11 to 0 not used
[56:48]      ctx           context number, one of 512
[72:57]      tag           requester's tag, returned in the response
[74:73]      access        access type, returned in the response
[95:75]                    reserved, ignored
===========  ============  =========================================================

The block does not interpret the access type and does not check permissions. It
returns the attributes of the leaf entry, and the requester applies them. Tags
need not be unique, and every request gets exactly one response.

The request goes to slice ``slice_of(vpn)``, the XOR of the 18 bit pairs of vpn.
Within the slice, the set index is vpn bits 9 to 2 and the tag is vpn bits 35
to 10.

3.2 Slice request word
----------------------

A request as carried to a slice on in_data has the fields in the following
table. Bits 1 and 0 of vpn are dropped because the slice recovers them from its
own number.

===========  ===========================
Bits         Field
===========  ===========================
[33:0]       vpn bits 35 to 2
[42:34]      ctx
[58:43]      tag
[60:59]      access
===========  ===========================

4 Responses
===========

A response on rsp{k}_data has the fields in the following table.

===========  ============  =========================================================
Bits         Field         Use
===========  ============  =========================================================
[15:0]       tag           requester's tag
[51:16]      ppn           physical page number, leaf entry bits 47 to 12
[63:52]      attributes    leaf entry bits 63 to 52
[65:64]      status        outcome, in the table below
[66]         hit           1 when served from the walk cache
[68:67]      slice         slice that served the request
[70:69]      access        access type, echoed
[79:71]      ctx           context number, echoed
===========  ============  =========================================================

The status codes are given in the following table. When the status is not OK,
ppn and attributes are 0 and hit is 0.

=======  ===========  ==========================================================
Code     Name         Meaning
=======  ===========  ==========================================================
0        OK           translation found
1        XLATE_FAULT  an entry on the path is not valid, or is not a page at the
                      last level
2        BUS_ERROR    a fetch ended with an AXI4 error or during a fabric reset
3        CTX_FAULT    the context's root pointer is not valid
=======  ===========  ==========================================================

The hit bit is 1 when the translation was read from the walk cache by the
request's own lookup, or by its fresh lookup after a fill. It is 0 for the
result of a walk, including one that the request joined.

5 Invalidations
===============

An invalidation on inv_data has the fields in the following table. Each slice
receives bits 62 to 0 of the same word on sd_data.

===========  ============  =========================================================
Bits         Field         Use
===========  ============  =========================================================
[35:0]       vpn           virtual page number, for page scope
[44:36]      ctx           context number, for page and context scope
[46:45]      scope         0 page, 1 context, 2 all
[62:47]      seq           sequence number
[70:63]      id            id of the SHOOTDOWN packet
[95:71]                    reserved, driven 0
===========  ============  =========================================================

A field that the scope does not use carries the value from the packet, and the
receiver ignores it. A shootdown covers a page of context c and page number v
when its scope is page and it names c and v, when its scope is context and it
names c, or when its scope is all. inv_valid is high for exactly one cycle for
each shootdown, in order of sequence numbers.

6 Walk-cache word
=================

One way of one set holds the 128-bit word in the following table.

===========  ============================================
Bits         Field
===========  ============================================
[0]          valid
[9:1]        ctx
[35:10]      vpn bits 35 to 10
[99:36]      leaf entry, all 64 bits
[127:100]    written 0, not read
===========  ============================================

A lookup hits when valid is 1 and ctx and the tag equal those of the request. A
sweep or an invalidation writes the word with valid at 0.

7 Page tables
=============

7.1 Root pointer
----------------

The context table holds one 64-bit root pointer for each of the 512 contexts, in
the format of the following table. Contexts with an even number are held in the
first 256x64 SRAM and odd ones in the second. A core reset clears every root
pointer to 0.

===========  ============  ==============================================
Bits         Field         Use
===========  ============  ==============================================
[0]          valid         0 ends every walk of the context with CTX_FAULT
[11:1]                     ignored by walks, kept
[47:12]      base          physical address bits 47 to 12 of the level-0 table
[63:48]                    ignored by walks, kept
===========  ============  ==============================================

A CTX_READ returns the pointer as it was written.

7.2 Table entry
---------------

Every table entry is 64 bits, in the format of the following table.

===========  ============  ==========================================================
Bits         Field         Use
===========  ============  ==========================================================
[1:0]        type          2'b11 is a table at levels 0 to 2 and a page at level 3,
                           every other value ends the walk with XLATE_FAULT
[11:2]                     ignored, kept in the cached word
[47:12]      address       next table base, or the physical page number at level 3
[51:48]                    ignored, kept in the cached word
[63:52]      attributes    returned in the response
===========  ============  ==========================================================

The entry at level n is read at ``base + 8 * index``, where the index is
virtual-address bits 47 to 39 at level 0, 38 to 30 at level 1, 29 to 21 at level
2 and 20 to 12 at level 3. The base of level 0 is the root pointer's, and every
later base is the address field of the entry above.

7.3 AXI4 reads
--------------

Every table fetch is one AXI4 read with the fields of the following table. Each
walker has at most one read outstanding, so every ID is used by one read at a
time and the subordinate may return reads of different IDs in any order.

=============  ========================================================
Signal         Value
=============  ========================================================
axi_araddr     physical address bits 47 to 5, then five zero bits
axi_arid       slice number in bits 5 and 4, walker number in bits 3 to 0
axi_arlen      0, a single beat
axi_arsize     5, 32 bytes
axi_arburst    1, INCR
=============  ========================================================

The entry is the 64-bit word of axi_rdata selected by physical-address bits 4
and 3, word w being bits 64w+63 to 64w. An axi_rresp other than OKAY, EXOKAY
included, ends the walk with BUS_ERROR. axi_rlast is not used, since every read
has one beat. axi_rready can fall while the R FIFO is full.

8 Configuration packets
=======================

8.1 Request packets
-------------------

A packet on cfg_in is a sequence of 64-bit beats, and cfg_in_last is high on its
final beat. The header beat holds the opcode in bits 7 to 0 and an id in bits
15 to 8, which the reply echoes. The other header fields depend on the opcode,
as the following table gives. Header bits that an opcode does not use are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 8 36 36

   * - Opcode
     - Beats
     - Header fields and beat 1
     - Reply
   * - REG_WRITE 0x01
     - 2
     - [27:16] register index, beat 1 the data
     - ACK
   * - REG_READ 0x02
     - 1
     - [27:16] register index
     - READ_DATA
   * - CTX_WRITE 0x03
     - 2
     - [24:16] context, beat 1 the root pointer
     - ACK, after the SRAM write
   * - CTX_READ 0x04
     - 1
     - [24:16] context
     - READ_DATA with the root pointer
   * - SHOOTDOWN 0x10
     - 2
     - [17:16] scope, [26:18] context, beat 1 bits 35 to 0 the page number,
       the other bits ignored
     - SD_DONE at completion, or SD_BUSY at once

An unknown opcode, a shootdown of scope 3, or a packet whose last beat does not
fall on the opcode's length is answered with ACK of result 2. Its beats are
consumed through the beat with cfg_in_last, and it has no other effect.

8.2 Replies
-----------

A reply on cfg_out has the beats of the following table, with cfg_out_last on
its final beat. Bits 7 to 0 of the header hold the opcode, and bits not named
are 0.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Reply
     - Beats
     - Fields
   * - ACK 0x81
     - 1
     - [15:8] id, [17:16] result
   * - READ_DATA 0x82
     - 2
     - Header [15:8] id and [17:16] result, beat 1 the data
   * - SD_DONE 0x90
     - 1
     - [15:8] id, [31:16] sequence number
   * - SD_BUSY 0x91
     - 1
     - [15:8] id

The result codes are 0 for ok, 1 for refused and 2 for error. A READ_DATA with
result 2 carries data 0. Every request packet gets exactly one reply. Replies
leave in the order of the requests, except SD_DONE, which leaves when its
shootdown completes, in shootdown order. Replies are never interleaved, so an
SD_DONE waits for the end of a READ_DATA already started.

cfg_in_ready is low during a reset and the sweeps after it, and from the last
beat of each packet until the last beat of its reply is valid on cfg_out, or
for an accepted shootdown until the third cycle after its last beat. It does
not depend on the number of shootdowns held.

The first shootdown after a core reset takes sequence number 0, and every
accepted shootdown takes the next one, modulo 65,536. A shootdown answered with
SD_BUSY takes none. A shootdown counts as held from its acceptance until its
SD_DONE is first valid on cfg_out. A SHOOTDOWN is checked against the held
count in the second cycle after its last beat, in which a REG_READ samples.

9 Registers
===========

9.1 Register list
-----------------

The registers are read and written with REG_READ and REG_WRITE. They are given
in the following table, with the port of an acknowledgment counter numbered 0
to 35.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Index
     - Name
     - Access
     - Function
   * - 0x000
     - ID
     - RO
     - Reads 0x0000_0002_5054_5743 from release 1.3 (ECO 1), and
       0x0000_0001_5054_5743 before. The upper word is the revision.
   * - 0x001
     - PORT_ENABLE
     - RW [35:0]
     - Bit p enables port p. A bit goes from 0 to 1 only while its counter is
       0, and otherwise stays 0 and the ACK says refused. A bit can always go
       from 1 to 0. Resets to 0.
   * - 0x002
     - ACK_CLEAR
     - W [35:0]
     - Clears the counter of each named port that is disabled. A named port
       that is enabled is refused. Reads 0.
   * - 0x003
     - PROTO_ERROR
     - RW1C [35:0]
     - Bit p is set when port p pulses on a counter at 0, and is cleared by
       writing 1.
   * - 0x004
     - ACK_COUNT0
     - RO
     - Counters of ports 0 to 15
   * - 0x005
     - ACK_COUNT1
     - RO
     - Counters of ports 16 to 31
   * - 0x006
     - ACK_COUNT2
     - RO
     - Counters of ports 32 to 35
   * - 0x007
     - STATUS
     - RO
     - [3:0] shootdowns held, [4] reset sweeps done, [5] fabric side out of
       reset
   * - 0x008
     - ACK_PENDING
     - RO [35:0]
     - From release 1.3 (ECO 1). Bit p reads 1 while port p is enabled and
       has not acknowledged the oldest shootdown that has been broadcast and
       has not completed. Every bit reads 0 while no broadcast shootdown is
       outstanding. Before release 1.3 the index is unknown.

In ACK_COUNT0 to ACK_COUNT2 the counter of port p is at bits 4(p mod 16)+3 to
4(p mod 16). Unused bits read 0 and are ignored on a write. A write to a RO
register or to an unknown index, and a read of an unknown index, are answered
with result 2 and change nothing. A write that is refused for some bits takes
effect on the others and is answered with result 1. A write that clears a
PROTO_ERROR bit in the cycle in which the same bit is set again leaves it set.

9.2 Port enable procedure
-------------------------

Every counter counts every broadcast for every port, enabled or not, so a port
that saw broadcasts while disabled can be enabled only once it has acknowledged
them. After a core reset every port is disabled and every counter is 0, while
an endpoint port can still owe acknowledgments for broadcasts from before the
reset. Management keeps the following rules.

1. After a core reset, management sends no SHOOTDOWN until every endpoint port
   has been reset or has sent every acknowledgment that it owed from before the
   reset. It then clears the counters that need it with ACK_CLEAR, as rule 2
   allows, and enables the ports with PORT_ENABLE. A pulse owed from before the
   reset that arrives after a new broadcast would otherwise be counted against
   that broadcast, and the port could be enabled before it has taken it.
2. ACK_CLEAR is written for a port only while that port is held in reset or its
   link is down, so that no broadcast can reach the port between the clear and
   the enable. A port that was reset and has come back is not cleared. It is
   enabled once it has sent every acknowledgment that it owes and its counter
   is 0.
3. A port whose link goes down in operation is disabled by writing its bit to
   0. It is enabled again as rule 2 gives.

9.3 Reading ACK_PENDING
-----------------------

ACK_PENDING exists from release 1.3 (ECO 1). Port p has not acknowledged the
oldest outstanding shootdown while its counter is at least the number of
shootdowns that have been broadcast and have not completed, so bit p is
PORT_ENABLE[p] and that comparison, with every bit at 0 while that number is
0. A shootdown that is accepted but not yet broadcast does not count. Software
that finds a completion held back reads ACK_PENDING and disables the ports
that it names, as rule 3 of Section 9.2 gives, after which the shootdown can
complete.

A REG_READ samples the registers in the second core_clk cycle after the cycle
in which the last beat of its packet is taken on cfg_in. Packets are executed
one at a time, in order. The outcome of a read that meets another event is
given in the following table, with the read's sampling cycle as the reference.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Read samples in
     - Outcome
   * - The cycle in which inv_valid is high for S
     - The read does not count S. A read that samples one cycle later or
       after counts it.
   * - The cycle in which ack_valid[p] is high, or the next cycle
     - The read does not count that pulse. A read that samples two cycles
       after the pulse or later counts it.
   * - The cycle before SD_DONE for S is first valid on cfg_out
     - The read still counts S. A read that samples in the first cycle of
       that SD_DONE on cfg_out or later does not, and shows the next
       outstanding shootdown, if any.
   * - A cycle near a PORT_ENABLE write
     - The two cannot meet, because packets are executed one at a time. A
       read whose packet follows the write's sees the write, and one whose
       packet comes before it does not.
   * - The first cycle of cfg_in_ready after a core reset
     - The read returns 0, because every port is disabled and no shootdown
       is outstanding. ID reads as given above.

10 Slice lane contract
======================

10.1 Timing
-----------

The lanes between the top and each slice follow the rules of the following
table, so that a hit needs no response queue in the slice. Edge E is the edge at
which the slice samples in_valid or in_slot in its input register.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Lane
     - Rule
   * - Request
     - in_valid and in_slot are never high together. A request that hits
       drives out_valid, with out_port equal to in_port, in the cycle after
       edge E+3. A request that misses drives nothing then, and the top frees
       the port's reservation.
   * - Slot
     - A slot granted with slot_rsp lets the slice drive out_valid for in_port
       in the cycle after edge E+3, and at no other time may out_valid be high
       for that slot. out_valid is high only in a cycle that belongs to an
       in_valid that hit or to an in_slot that reserved its port.
   * - Slot request
     - Each slot_req pulse asks for one slot, with slot_port and slot_rsp. A
       slice has at most four slot requests not yet granted. The top grants
       them in order, as in_slot with in_port equal to slot_port, and gives
       them priority over requests for that slice.
   * - Request credit
     - The top holds 16 credits for each slice after reset and sends in_valid
       only with a credit. An in_slot takes none. The slice pulses in_credit
       once for each request that leaves its pipeline or its queue for good,
       answered or dropped.
   * - Fetch
     - The slice holds two fetch credits after reset and raises fetch_valid
       only with one. fetch_credit returns one.
   * - Fill
     - Every fetch gets exactly one fill, in any order among the walkers, at
       most one a cycle for each slice. A fill is never held back, because the
       walker that asked always takes it. A context read never ends with
       fill_error.
   * - Shootdown
     - sd_valid is high for one cycle for each shootdown. The top sends the
       next one only after all four slices have pulsed sd_applied. Every
       slice pulses sd_applied and sd_drained once for each shootdown, in
       shootdown order.
   * - Sweep
     - sweep_done rises when the reset sweep ends and stays high until the
       next reset. The top sends nothing to the slice before it.

10.2 Slots
----------

Every use of the SRAMs other than an arriving request takes a slot that the
slice has asked for. This covers a fill write, an invalidation read or write, a
re-lookup of a waiting miss and the output of a walk response. The slice assigns
its granted slots to its pending work in any order that keeps the rules of
Section 13. During the reset sweep the slice may use every cycle, since the top
grants nothing while the ports are not ready.

11 Reset of one domain alone
============================

11.1 Core reset
---------------

When core_rst_n is asserted, req{k}_ready and cfg_in_ready fall at once.
rsp{k}_valid, inv_valid and cfg_out_valid fall at the first core_clk edge in
reset, even where a transfer was pending, and stay low until the reset ends.
Every request accepted before the reset and not yet answered gets no response.
Every shootdown held gets no SD_DONE. A reply not yet sent is lost, and so is
the rest of a reply whose first beat has left. Pulses on ack_valid during the
reset, and at the first two core_clk edges after its release, are lost.

After the release, the sweeps run for 256 cycles. req{k}_ready and cfg_in_ready
rise when both sweeps are done, no earlier than 258 core_clk cycles after
core_rst_n rises. The exact count is not part of the interface, and a request or
a packet in the first cycle of ready is accepted. The cache is then empty, every
root pointer is 0, PORT_ENABLE, PROTO_ERROR and every counter are 0, and the
next shootdown takes sequence number 0. The ports are enabled again by the
procedure of Section 9.2.

The fabric side keeps running. AR requests not yet issued are dropped. Every
read issued and not returned becomes an orphan, and its R beat is accepted and
dropped. A read issued in the first four fabric_clk cycles after the assertion
becomes an orphan too. An address that axi_arvalid already presents stays
presented, unchanged, until axi_arready, and that read becomes an orphan too.
No read with an orphan's ID is issued until the orphan has returned, so a
walk after the reset can wait for the return of an earlier read with its
walker's ID.

11.2 Fabric reset
-----------------

When fabric_rst_n is asserted, axi_arvalid and axi_rready fall at once and stay
low until the reset ends. STATUS bit 5 reads 0 from at most four core_clk
cycles after the assertion until at most 16 core_clk cycles after the release.
The core side keeps running and keeps its ports ready. Every walk that waits
for a fetch ends with BUS_ERROR, and every fetch made during the reset ends
with BUS_ERROR too. Hits, context faults and configuration go on as usual.

After the release, a fetch made within 16 core_clk cycles may end with BUS_ERROR
or go to AXI4, and every later fetch goes to AXI4. A miss in the first cycle
after the reset ends therefore gets either BUS_ERROR or its translation, and
never data from a read issued before the reset, because the reset also clears
the subordinate.

11.3 Both resets
----------------

When both resets are asserted together, both domains are cleared, no read is an
orphan, and the block starts as after power-on.

12 Shootdowns at the ports
==========================

Let the shootdown S be accepted in the cycle in which the last beat of its packet
is taken on cfg_in. The ports see the outcome given by the rules of the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Rule
   * - Before inv_valid
     - A response handed over before the cycle in which inv_valid is high for
       S may hold a translation that S covers, from table entries read before
       or after the change, mixed where a walk spans it.
   * - After inv_valid
     - A response for a page that S covers, handed over after the cycle in
       which inv_valid is high for S, is computed from a root pointer and
       table entries that were all read after S was accepted. A testbench
       that changes the tables only before it sends S can check that every
       such response follows the new tables.
   * - Drain
     - inv_valid for S rises only after every response that was looked up
       before S reached its slice has been handed over at its pin. A port
       that holds rsp{k}_ready low therefore holds back the broadcast.
   * - Acknowledgment
     - Every cycle in which ack_valid[p] is high counts as one pulse. A pulse
       in a cycle after the cycle in which inv_valid is high for S can
       acknowledge S. A pulse in that cycle or earlier
       counts against older broadcasts only.
   * - Completion
     - SD_DONE for S leaves after every enabled port has acknowledged S and
       every walk that began before S reached the slices has retired or been
       dropped. A dropped walk can still have one read outstanding on AXI4,
       whose data is discarded.
   * - Order
     - Shootdowns are sent to the slices, broadcast and completed in order of
       sequence numbers.

13 Requests that meet
=====================

Where requests can meet on one address or resource, the outcome is as the
following table gives. Where the table says the order is free, a testbench must
accept every order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests for one page that both hit
     - Both are answered from the cache. From one port they are answered in
       the order of the requests, from two ports the order is free.
   * - Two requests for one page, the first a miss
     - One walk serves both. A second request that misses while the walk
       runs joins it and takes its result. A second request that arrives
       after the fill goes back for a fresh lookup and hits. The page is
       filled once, each request gets one response, and their order is free.
   * - A request for a page in the cycles around its fill
     - The request is answered once, from the walk or from the cache, and
       the page is never filled into two ways of one set.
   * - A miss and a fill to one set for another page
     - The fill takes a slot of its own, so the two never use the SRAM in the
       same cycle. The miss walks its own page. The fill goes to an invalid
       way, or else to the way of a round-robin pointer, and can replace the
       entry of another page, which then misses on its next lookup.
   * - A fill and an invalidation of one set
     - A fill to a set whose invalidation is still pending waits behind it.
   * - Two requests with one tag
     - Both are answered. The block does not compare tags.
   * - A shootdown and a hit for a page it covers
     - A lookup in the slice before the shootdown arrives may return the old
       translation, and its response is handed over before inv_valid. A
       lookup after it arrives, while it is applied or later, misses and
       walks. Lookups of pages that it does not cover are not affected.
       Section 12 gives the rule at the pins.
   * - A shootdown and a walk for a page it covers
     - A walk that began before the shootdown is dropped. It never fills and
       restarts once its outstanding read has returned, and its requester and
       waiters are answered from the new walk. A dropped walk that has
       already answered every request and has no waiter ends without a new
       walk. A walk that completed before the shootdown and has not yet
       responded is redone.
   * - A shootdown and a walk for a page it does not cover
     - The walk goes on and responds. If it began before the shootdown, the
       shootdown completes only after the walk has retired.
   * - A context-table write and a walk of that context
     - A context read served before the write returns the old pointer and
       one served after it the new pointer. The order between the write and
       reads that are waiting at the same time is free. Management follows a
       change of root pointer with a context or all shootdown.
   * - A context-table write and a later packet
     - The ACK of the write leaves after the write is in the SRAM, and
       cfg_in takes no later packet before that ACK is valid on cfg_out, so
       every later shootdown is accepted after the write.
   * - Two slices' context reads of one SRAM
     - They are served one at a time, and the order is free.
   * - Two slices' fetches
     - The fetch arbiter takes the four slices' queues in round robin. The
       order of reads on AR between slices is free, and within a slice it is
       the order of fetch_valid. R beats may return in any order.
   * - Two slices' responses for one port
     - At most one response a cycle is written into a port's buffer, and the
       port hands them over in the order in which they were granted. Their
       order relative to the order of the requests is free.
   * - Acknowledgment and broadcast in one cycle
     - The pulse is counted before the broadcast. On a counter at 0 it sets
       PROTO_ERROR, and the counter then holds 1 for the new broadcast.
   * - An enable write near a broadcast
     - The write sees the counter at the start of the cycle in which it takes
       effect. Counters count every port, so the order is free. A port that
       is enabled counts every broadcast that it has not acknowledged.
   * - A disable write with shootdowns outstanding
     - The port is no longer required, and a shootdown that waited only for
       it completes. Its counter goes on counting, and its bit can be set
       again only at 0.
   * - A pulse on a disabled port
     - It takes one from the counter, or sets PROTO_ERROR on a counter at 0,
       as on an enabled port.
   * - A register write while the tracker is full
     - cfg_in is not stalled, so REG_WRITE, ACK_CLEAR and reads go ahead. A
       write that disables the only port that the oldest shootdown waits for
       lets it complete, and the ACK of the write leaves before that SD_DONE.
   * - A shootdown while the tracker is full
     - It is answered with SD_BUSY at once and has no other effect. A
       shootdown sent after an SD_DONE has left finds a free entry, unless
       another was accepted in between.
   * - A miss storm in one slice
     - While that slice has no request credit, requests for the other slices
       go ahead. A port's pool can fill with requests for the blocked slice,
       and its req{k}_ready then falls.
