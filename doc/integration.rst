==============================
Cranefly-PTW Integration Notes
==============================

1 Block
=======

Cranefly-PTW is the page-table walker and shootdown engine of the switch. One
instance serves all 36 endpoint ports. It is delivered as one hardened block,
``cranefly_ptw``, which holds four copies of the hardened partition
``ptw_slice`` and 18 SRAM macros. The block is placed as a hard macro with its
abstract, timing views and GDS. Its ports, fields and registers are specified
in Cranefly-PTW Interface, and its floorplan, clocking and power in
Cranefly-PTW Specification.

The block's main figures are given in the following table. Each names the run
that measured it.

============================  ===========================  ==========================
Figure                        Value                        Source
============================  ===========================  ==========================
Outline                       275.184 um by 550.368 um     LEF view, run 17
Signal pins                   1,377                        LEF view, run 17
Supply nets                   VDD and VSS, pins on M9      LEF view, run 17
Routing layers used           M2 to M7 signals, M8 and M9  layout, run 17
                              supply
core_clk, mode func           1.111 ns (900 MHz)           specification
fabric_clk, mode func         1.333 ns (750 MHz)           specification
Logic cells, top level's own  44,728 in the ECO's netlist  ECO top's sign-off, run 23
                              (43,507 before the ECO)
Worst slack, all modes        setup +48.0 ps (slow), hold  ECO top's sign-off, run 23
                              +11.3 ps (fast)
Power, workload run, TT       121.9 mW, estimate           ECO top's sign-off, run 23
ID register                   0x0000_0002_5054_5743        Cranefly-PTW Interface,
                              (revision 2)                 Section 9.1
============================  ===========================  ==========================

Release 1.4 hands off the top of ECO 1, which adds the register ACK_PENDING
and revision 2 of the ID (Sections 7.3 and 12.1), made on release 1.4's
routed base top. Release 1.4's base top differs from release 1.3's by a
bound on the Gray pointers' crossing paths (Cranefly-PTW Specification,
Section 9.4), which synthesis reads, so its netlist and layout are new; the
floorplan, pins, partition, grid, corridor and clock structure are those of
release 1.3. The ECO changes no pin, port budget, clock tree, scan chain or
supply, and no cell of the partition. Its release run is run 23, in which
the ECO top passes 30 checks of its own sign-off configuration, the
frozen check among them, with a worst slack of +48.0 ps setup at the slow
corner and +11.3 ps hold at the fast corner, and the partition passes every
check of its sign-off with a worst slack of +74.4 ps setup and +12.9 ps hold,
as in releases 1.1 to 1.3. Five checks do not apply to the base top, because
the kit has no antenna rules, the configuration freezes nothing and lists no
rebuilt view and no fault, and the run records its figures without
comparing them.

Figures that name run 23 are release 1.4's. Figures that name run 17 are
release 1.2's, whose partition, floorplan, pins, grid and corridor release
1.4 keeps; those of the top's own cells, wires and timing in sections that
name run 17 were not measured again on release 1.4's layout unless a
sentence names run 23. Figures that name run 11 are release 1.0's and are
given for comparison. The hand-off views' port timing is within its allowed
band at both levels (Section 12.3).

2 Pins
======

2.1 Edges
---------

Every signal pin stands on the edge that the pin plan of Cranefly-PTW
Specification, Section 8.5 gives it. Pins on the west edge are on the
horizontal layers M4 and M6, and pins on the north and south edges on the
vertical layers M5 and M7. The pins of each edge are given in the following
table (LEF view, run 17).

=====  ==============================================  ====  ======
Edge   Groups                                          Pins  Layers
=====  ==============================================  ====  ======
south  request ports 0 to 3, response ports 0 to 3     720   M5, M7
north  invalidation, acknowledgment                    133   M5, M7
west   clocks, resets, test, configuration, AXI4 read  524   M4, M6
east   none                                            0
=====  ==============================================  ====  ======

The east edge abuts the partition column and holds no pin.

2.2 Order along each edge
-------------------------

The pins of one group are interleaved with those of its neighbours within the
span that the following table gives, measured from the die's lower-left corner
along the edge (x on the north and south edges, y on the west edge). The exact
place and layer of every pin is in the LEF view (run 17).

=====  ==========================  ====  ======  ================
Edge   Group                       Pins  Layers  Span, um
=====  ==========================  ====  ======  ================
south  req0_data                   96    M5, M7  2.19 to 107.92
south  req1_data                   96    M5, M7  3.98 to 109.33
south  req2_data                   96    M5, M7  5.78 to 142.96
south  req3_data                   96    M5, M7  89.10 to 145.55
south  req{k}_valid, req{k}_ready  8     M5, M7  92.94 to 102.54
south  rsp0_data, valid, ready     82    M5, M7  115.98 to 140.30
south  rsp1_data, valid, ready     82    M5, M7  110.99 to 142.48
south  rsp2_data, valid, ready     82    M5, M7  112.04 to 138.44
south  rsp3_data, valid, ready     82    M5, M7  110.35 to 144.78
north  inv_data                    96    M5, M7  77.96 to 144.78
north  inv_valid                   1     M7      63.38
north  ack_valid                   36    M5, M7  55.40 to 68.75
west   scan_in, scan_out           48    M4, M6  0.78 to 549.52
west   scan_en                     1     M4      171.76
west   core_clk                    1     M4      275.20
west   fabric_clk                  1     M4      310.48
west   core_rst_n, fabric_rst_n    2     M6, M4  307.60, 308.75
west   scan_mode                   1     M4      307.88
west   cfg_in and cfg_out          134   M4, M6  280.34 to 305.68
west   axi_r channel               267   M4, M6  183.47 to 314.03
west   axi_ar channel              69    M4, M6  289.55 to 332.05
=====  ==========================  ====  ======  ================

All pins of the north and south edges stand within the spine, west of x =
145.58 um. The partition's own pins, 355 of them, are all on its west edge on
M4, where they abut the spine (``ptw_slice`` LEF view, run 17).

2.3 Partition clock pin
-----------------------

The partition's clock pin core_clk stands on its west edge at y = 101.00 um of
its 122.256 um height, on M4, 39.9 um north of the middle (``ptw_slice`` LEF
view, run 17). The first plan put it at the middle of the edge. Release 1.4's
clock plan keeps it in the partition's register band, since a trial with the
pin at the middle raised the partition's insertion by 34.5 ps and saved only
14.8 ps at the top (Cranefly-PTW Specification, Section 9.1). In the mirrored
copy u_slice1 the pin stands 21.25 um above the copy's south edge. The top's
clock tree is built to the pin where it stands, and both levels' clock checks
pass with it.

3 Keep-out and corridor
=======================

A keep-out of 25 um by 25 um on all layers is reserved for the switch's
process and thermal monitor, in the wide channel between the partition copies
``u_slice0`` and ``u_slice1``, at the hot spot of the block's power map
(Cranefly-PTW Specification, Section 8.4). A corridor of the keep-out's height
leads from its east edge to the die's east edge, the nearest one, so that the
switch can bring the monitor's supply and signals in at the block's edge. The
two boxes are given in the following table (LEF view, run 14).

========  ==================  ==================  ============================
Box       x, um               y, um               Size
========  ==================  ==================  ============================
Keep-out  215.136 to 240.136  395.713 to 420.713  25 um by 25 um
Corridor  240.136 to 275.184  395.713 to 420.713  25 um wide, 35.048 um to the
                                                  east edge
========  ==================  ==================  ============================

Together the two boxes form one opening of 60.048 um by 25 um that meets the
east edge, which holds no signal pin. The opening stands 5.07 um above
``u_slice1`` and 5.10 um below ``u_slice0``.

Both boxes are open on every layer from M1 to M9 and Pad. The floorplan puts
a placement blockage and an obstruction on every routing layer over each of
them, so no cell, tap or fill cell, wire, via, supply strap or pin of the
block lies inside. The floorplan check confirms this on the placed and on the
routed layout (``make check-floorplan-top`` and ``make
check-floorplan-top-final``, run 14). The LEF view is written from the routed
database only after a check that no cell and no supply wire lies in either
box, and it obstructs every layer up to the boxes' edges, so the chip's router
keeps its spacing to the block there as at any other obstruction.

The switch places the monitor in the keep-out and routes the monitor's supply
and signals through the corridor, on any layer and with the vias between them.
The block has no pin inside either box and does not feed the monitor. Buffers
or other cells of the switch's own can stand in the corridor only with their
own supply, since the block has no rows and no rails there.

The block's own grid is fed from both sides of the corridor. Each strap that
the corridor cuts leaves a piece on either side, and each piece is joined to
the M8 and M9 mesh on its own side, which the bump sites of Section 4.1 on
that side feed: those at y = 375 um and below in the south, and those at
y = 425 um and above in the north. The straps at the corridor are given in
the following table (layout, run 14). Every cut piece has vias of its own to
the mesh and ends at its last via, so none floats or leaves a stub.

=====  ==============================  =======================================
Layer  Straps at the corridor          Feed of the cut pieces
=====  ==============================  =======================================
M9     ten cut, five of each net, at   South pieces end at y = 391.46 um (VDD)
       x = 242.86 to 271.46 um         and 394.46 um (VSS), with 65 and 66
                                       vias to M8. North pieces start at y =
                                       425.86 um (VDD) and 422.86 um (VSS),
                                       with 21 vias to M8 each. The pair at
                                       x = 266.86 and 269.86 um also carries
                                       bump pins on both sides
M8     nine within the corridor's      Fed from the west, up to the keep-out,
       height end at the keep-out's    as before the corridor
       west edge
M7     three pairs of the channel's    Each piece has vias to M6 and M8
       straps cut
M5,    left out east of the keep-out,  The channel east of the keep-out holds
M6     but for one M6 pair along each  no cells
       partition's edge
=====  ==============================  =======================================

The VSS bump site at x = 275 um, y = 425 um is left out, since its pad would
reach 3.7 um into the corridor and its bump would cover the corridor's Pad
layer there.

4 Supply
========

4.1 Bumps and mesh
------------------

The supply nets are VDD and VSS. The block's mesh on M8 and M9 covers the die
except the keep-out and the corridor (Section 3). It is fed at bump sites on
a 50 um grid, the nets alternating along rows and columns, with the first site
at x = 25 um, y = 25 um. Each site has a pad of 16 um by 16 um, and the
block's supply pins are the parts of its M9 straps under the pads. Every pad
covers two or three straps of its net. In run 14, 65 sites on the die carry
pins, 33 of VDD and 32 of VSS, with 89 pin shapes of VDD and 86 of VSS in the
LEF view. The VSS site at x = 275 um, y = 425 um is left out for the corridor.
The pad of the VDD site at x = 225 um, y = 425 um reaches 3.7 um into the
keep-out's north edge, over x from 217 to 233 um, while its pins lie north of
the box. The chip must connect a bump to every site.

The grid of run 14 is given in the following table. The pitch of the straps is
that of one net, with the VDD and VSS straps of each layer alternating. The
rails alternate with the rows of 0.27 um.

=====  =========================  =======  ===================================
Layer  Straps                     Pitch    Use
=====  =========================  =======  ===================================
M9     1.6 um, vertical           6 um     bump pins, mesh
M8     1.6 um, horizontal         6 um     mesh
M7     0.544 um, vertical         5.4 um   over each partition, one pair
                                           astride the middle of its M6
                                           supply pins
M7     0.544 um, vertical         10.8 um  spine, and the channels between the
                                           partitions
M5     0.120 um, and M6 0.288 um  5.4 um   spine's cells
M1     rails, and M2 rails        0.27 um  spine's cells
=====  =========================  =======  ===================================

Each partition's own M7 straps join its M6 supply pins with V6 and the M8
mesh with V7. The pair astride the middle stands 0.544 um either side of the
line 63.72 um from the partition's west edge, since the drop analysis draws a
partition's current at the middle of each of its supply pins. M8 and M9 carry
no signals.

4.2 Partitions
--------------

A partition's grid has rails on M1 and M2 and straps on M5 and M6. Its supply
pins are 22 straps of each net on M6, across its full width (``ptw_slice`` LEF
view, run 17). The block joins them from M7.

4.3 Static drop
---------------

The specification's limit of 3% of the supply on each rail is shared as 1% in
a partition and 2% at the top, since the drops of the two levels add. The
partition's drop is counted from its own M6 supply pins, as if they were
ideal, and the top's drop from the bumps to the partition copies' supply pins,
where the top's analysis draws each copy's current. The drop at a partition's
cell is therefore the top's drop at that copy plus the partition's own, and
the sum of the two levels' worst points is an upper bound. In run 17 the top's
worst point on VDD is at x = 209.304 um, y = 330.204 um in u_slice1, and on
VSS at x = 209.304 um, y = 62.22 um in u_slice3. The partition's worst point
is by the clock buffer of an SRAM, at x = 75.06 um, y = 85.59 um (VDD) and
85.86 um (VSS) in its own coordinates. The measured figures are given in the
following table, at a supply of 0.7 V. They rest on the SRAMs' stated power
and are estimates.

====================  =====  ===============  ===============  ==========================
Drop                  Limit  VDD              VSS              Source
====================  =====  ===============  ===============  ==========================
Partition, own        1%     0.195%, 1.36 mV  0.218%, 1.53 mV  partition sign-off, run 17
Top, worst point      2%     0.813%, 5.69 mV  0.902%, 6.31 mV  top sign-off, ir, run 17
Both levels, at most  3%     1.008%, 7.06 mV  1.119%, 7.84 mV  sum of the two rows
====================  =====  ===============  ===============  ==========================

Both levels meet their shares on both rails in run 17, and the sum is 1.12%
on the worse rail, VSS. The drop map of the run (``make drop-map``) reads the
same worst points, and outside the partitions its worst node is at the context
table's SRAM bank 0, with 0.537% on VDD and 0.515% on VSS. With the corridor
and the site left out for it, the top's drop differs from that of run 11
(0.812% on VDD and 0.902% on VSS) by 0.001% of the supply or less on both
rails. The drop of the chip's package, bumps and its own grid above the block
comes on top and belongs to the chip's budget.

5 Clocks
========

5.1 Entry points
----------------

The block takes the two clocks of the following table, at the pins that the
LEF view of run 23 places, as in every release since 1.0. They are
asynchronous to each other, and the chip needs no phase relation between them.

==========  ============================  =========  ==========
Clock       Pin                           Mode func  Mode shift
==========  ============================  =========  ==========
core_clk    west edge, y = 275.20 um, M4  900 MHz    100 MHz
fabric_clk  west edge, y = 310.48 um, M4  750 MHz    100 MHz
==========  ============================  =========  ==========

core_clk reaches each partition copy at its clock pin, which stands on the
partition's west edge at y = 101.00 um of its 122.256 um, on M4 (``ptw_slice``
LEF view, run 23, unchanged since run 17, and Section 2.3). fabric_clk serves
only the AXI4 read master.

5.2 Insertion delay and skew
----------------------------

The clock plan of Cranefly-PTW Specification, Section 9, keeps the tree
builder's trees at both levels. The top's tree grows from the clock pin to
the four partition pins, which carry the partition's insertion, and to the
top's own registers and clock gates in one build; the two context SRAMs are
clocked from beside their nearest leaf buffer.

The port budgets count from the mean clock arrival over all of a clock's
registers at the top, taken in each mode and corner. The chip therefore
clocks its own port logic that much after the block's clock pin, at each
corner. The following table gives that mean, the mean over the port
registers alone, and the sign-off command's port skew, the largest distance
of a port register from the all-register mean, for the handed-off ECO top
(``make measure-clocks`` and the ECO top's sign-off, run 23). Arrivals are
midway between early and late, as the budgets take them.

==========  ======  ==============  ================  ====================  =======
Clock       Corner  All registers   Port registers    Port registers' skew  Limit
==========  ======  ==============  ================  ====================  =======
core_clk    SS      360.1 ps        360.8 ps          27.7 ps               55.6 ps
core_clk    TT      271.1 ps        273.4 ps          17.8 ps               55.6 ps
core_clk    FF      219.7 ps        222.8 ps          14.1 ps               55.6 ps
fabric_clk  SS      376.5 ps        373.3 ps          8.1 ps                66.7 ps
fabric_clk  TT      277.1 ps        275.6 ps          7.2 ps                66.7 ps
fabric_clk  FF      218.8 ps        218.2 ps          6.7 ps                66.7 ps
==========  ======  ==============  ================  ====================  =======

fabric_clk keeps the 8 delay cells at its root that meet the core tree's mean
arrival in mode shift, the clock plan's reason (Cranefly-PTW Specification,
Section 9.2). The skew of the top's own core_clk registers is 45.5 ps without
derates and 95.1 ps with them at the slow corner (``make measure-clocks``, run
23), against the clock plan's 30 ps (Cranefly-PTW Specification, Section 9).

The block's Liberty views give the insertion delay from each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``. The partition's views give
its internal insertion, to which the block's tree is balanced. Both are given
in the following table in ps, for a rising clock at zero slew (views of run
23, written from the ECO top's database, one corner a session).

============  ==========  ==============  ==============  ==============
View          Clock       Slow            Typical         Fast
============  ==========  ==============  ==============  ==============
cranefly_ptw  core_clk    324.9 to 390.9  246.8 to 290.6  200.2 to 233.3
cranefly_ptw  fabric_clk  359.6 to 386.4  264.0 to 283.9  207.8 to 224.2
ptw_slice     core_clk    145.9 to 175.4  107.4 to 127.7  85.4 to 100.8
============  ==========  ==============  ==============  ==============

A timing tool that reads the views with ideal clocks puts the block's clock
pin at this insertion, negated, taking the early time from the minimum and the
late time from the maximum. The check of Section 12.3 found the early time
taken at the clock's transition and the late time at zero transition.
With the arrivals of run 23, the port registers' mean of the first table lies
inside that range at every corner for both clocks.

The partition's own sign-off reads a mean arrival at its port registers of
184.2 ps at the slow corner, 132.7 ps at the typical and 103.6 ps at the fast
corner (run 23, as in run 19), and a mean over all its registers of 184.0,
133.5 and 105.0 ps. These lie 8.6, 5.8 and 4.2 ps above the maximum of its
view at zero slew.

6 Port budgets
==============

6.1 Budgets and registers
-------------------------

Every port sees a BUFx2_ASAP7_75t_L driver and a load of 8 fF, and its minimum
external delay is 0. The budgets of mode func, the register that each port
meets inside the block, and the worst slack of each group on the routed
database with its extracted parasitics are given in the following table. Setup
slack is at the slow corner and hold slack at the fast corner, measured by
``make handoff-model`` on the databases of run 17. No port path passes
through an SRAM.

=============================  ======  =======  ==========================================  =====  ====
Group                          In, ps  Out, ps  Register behind the pin                     Setup  Hold
=============================  ======  =======  ==========================================  =====  ====
req{k}_valid                   600              ``gen_req_port[k].u_req_port.arrive_q``     125.8  31.9
req{k}_data                    600              ``gen_req_port[k].u_req_port.port_data_q``  71.0   23.1
req{k}_ready                           580      ``ready_q`` and ``u_core_ready_reset``      78.6   88.9
rsp{k}_valid                           580      ``gen_rsp_port[k].u_rsp_port.rsp_valid``    119.1  82.7
rsp{k}_data                            580      ``gen_rsp_port[k].u_rsp_port.rsp_data``     106.4  22.8
rsp{k}_ready                   600              ``u_rsp_xbar`` and ``u_sd_tracker``, logic  88.3   28.2
inv_valid                              610      ``u_sd_tracker.inv_valid_q``                178.3  81.8
inv_data                               610      ``u_sd_tracker.inv_entry_q``                95.7   18.0
ack_valid                      600              ``u_ack_count.pulse_q``                     126.6  38.2
cfg_in_valid, cfg_in_last      450              ``u_cfg.ready_q``, ``u_cfg.in_last_q``      303.5  41.9
cfg_in_data                    450              ``u_cfg.in_data_q``                         290.8  31.4
cfg_in_ready                           450      ``u_core_ready_reset.stage2_n``             158.1  67.6
cfg_out_valid, last, data              450      ``u_cfg.cfg_out_*``                         219.9  26.4
cfg_out_ready                  450              ``u_sd_tracker.awaiting_q``, logic first    92.4   48.5
axi_arvalid, axi_rready                530      ``u_fabric_reset.stage2_n``                 300.0  78.2
axi_araddr, axi_arid                   530      ``u_axi_rd.axi_araddr``, ``axi_arid``       310.9  62.6
axi_arready                    500              ``u_axi_rd.u_address_gate``, clock gate     318.7  30.3
axi_rvalid                     500              ``u_axi_rd.rready_q``                       442.9  29.7
axi_rid, axi_rdata, axi_rresp  500              ``u_axi_rd.capture_word_q``, ``_error_q``   192.9  16.1
scan_in, scan_out              555     555      first and last flop of each chain           60.5   26.9
=============================  ======  =======  ==========================================  =====  ====

The ready outputs req{k}_ready, cfg_in_ready and axi_rready, and axi_arvalid,
are the AND of their register and the reset synchronizer of their domain, so
their worst setup path starts at the synchronizer. rsp{k}_ready and
cfg_out_ready pass logic before their first register. axi_arlen, axi_arsize
and axi_arburst are constants, and req{k}_data bits 11 to 0 and 95 to 75,
inv_data bits 95 to 71 and axi_rlast are not used, so they have no path.

In mode shift every port has a budget of 4,000 ps against the 10 ns clocks.
The reset pins have no budget in mode func. Their paths to the two reset
synchronizers are held to one core_clk period.

6.2 Partition boundary
----------------------

Every partition port is registered inside the partition, and its budget is
667 ps in both directions, 60% of the core_clk period taken by the top. On the
partition's routed database the worst boundary slack is 92.2 ps setup at the
slow corner and 12.8 ps hold at the fast corner (``make handoff-model``, run
17).

7 Resets
========

7.1 Assertion and release
-------------------------

Each clock has its own active-low reset, core_rst_n and fabric_rst_n. A reset
can be asserted asynchronously and is released inside the block through its
own synchronizer, so its release needs no timing relation to the clock. A reset
must be held low for at least eight cycles of both clocks, with both clocks
running, because each reset also clears the far side of the asynchronous FIFOs
through a synchronized copy. fabric_rst_n must also be the ARESETn of the AXI4
subordinate and of every stage between, because the block relies on no beat of
an earlier read returning after a fabric reset.

At power-on both resets are held low while the clocks start, and they can be
released in either order. The SRAMs have no reset, so after core_rst_n rises
every slice and the context table sweep their SRAMs for 256 cycles.
req{k}_ready and cfg_in_ready rise when both sweeps are done, no earlier than
258 core_clk cycles after core_rst_n rises, and a request or packet in the
first cycle of ready is accepted.

7.2 Reset of one domain alone
-----------------------------

Either reset can be asserted alone at any time, and the other domain keeps
running. No port accepts a transfer while the logic behind it is in reset. The
behaviour of each reset alone is given in the following table, and in full in
Cranefly-PTW Interface, Section 11.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - At the pins of its own domain
     - At the pins of the other domain
   * - core_rst_n alone
     - req{k}_ready and cfg_in_ready fall at once. rsp{k}_valid, inv_valid
       and cfg_out_valid fall at the first core_clk edge in reset. Requests,
       responses and held shootdowns are lost without a reply. The replies
       and acknowledgment pulses that are lost are given in Cranefly-PTW
       Interface, Section 11.1. After the release the sweeps run again, and
       every acknowledgment port is disabled.
     - AXI4 keeps running. Reads not yet issued are dropped. An address
       already on AR stays presented, unchanged, until axi_arready. The reads
       that become orphans are given in Cranefly-PTW Interface, Section 11.1.
       An orphan's R beat is accepted and dropped, and no read with an
       orphan's ID is issued until it has returned.
   * - fabric_rst_n alone
     - axi_arvalid and axi_rready fall at once and stay low until the reset
       ends. STATUS bit 5 reads 0, as Cranefly-PTW Interface, Section 11.2,
       gives.
     - The core side keeps its ports ready. Every walk that waits for a
       fetch, and every fetch made during the reset, ends with BUS_ERROR. A
       fetch made within 16 core_clk cycles after the release may end with
       BUS_ERROR or go to AXI4. Hits and configuration go on.

7.3 Port enable after a core reset
----------------------------------

After a core reset every acknowledgment port is disabled and every counter is
0, while an endpoint port can still owe acknowledgments from before.
Management brings the block into service in the following steps, which follow
the rules of Cranefly-PTW Interface, Section 9.2.

1. Wait until cfg_in_ready is high, and read STATUS to see that bit 4 is 1.
2. Write the root pointer of every context in use with CTX_WRITE, since every
   pointer reads 0 after the reset.
3. Send no SHOOTDOWN until every endpoint port has been reset or has sent every
   acknowledgment that it owed from before the block's reset. A pulse owed from
   before that arrives after a new broadcast would otherwise be counted against
   the new shootdown.
4. Read ACK_COUNT0 to ACK_COUNT2. A port whose counter is not 0 is cleared with
   ACK_CLEAR only while it is disabled and held in reset or its link is down,
   so that no broadcast can reach it between the clear and the enable. A port
   that was reset and has come back is not cleared, and it waits until it has
   sent every acknowledgment that it owes.
5. Write PORT_ENABLE with the bits of the ports that take part, and check that
   the ACK has result 0. A bit that is refused belongs to a port whose counter
   is not 0, and that port is handled as in step 4.
6. Clear PROTO_ERROR, which can hold pulses of ports that acknowledged after
   the reset.

A shootdown held at a core reset gets no SD_DONE. Management sends it again
after step 5 if its tables may still be cached. A port whose link goes down in
operation is disabled by writing its bit to 0, which also releases the
shootdowns that wait for it, and it is enabled again by steps 4 and 5.
Requests on the four request ports need no enable.

From release 1.3 (ECO 1), a shootdown whose SD_DONE is late is traced to its
port by reading ACK_PENDING (index 0x008). It names every enabled port that
has not acknowledged the oldest broadcast shootdown still outstanding, and
reads 0 while none is outstanding. Disabling the named ports releases the
shootdown. Software tells the releases apart by the ID register, whose upper
word reads 1 in releases up to 1.2 and 2 from release 1.3. A read of index
0x008 on a block of revision 1 is answered with result 2, as for any unknown
index. The read's timing against broadcasts, pulses and completions is given
in Cranefly-PTW Interface, Section 9.3.

7.4 After a fabric reset alone
------------------------------

The specification requires no procedure of management after a fabric reset
alone. The walks that it ended have answered BUS_ERROR, and STATUS bit 5 reads
1 again after the release, as Cranefly-PTW Interface, Section 11.2, gives.

8 AXI4 read master
==================

The master issues single-beat reads of 32 bytes and has only the AXI4 signals
listed in Cranefly-PTW Interface, Section 1.2. The chip ties the other AR
signals of its interconnect, among them the protection, cache, lock and QoS
fields, to the values that the switch uses for table reads. Each ID has at most
one read outstanding, and the block has at most 48 reads outstanding, one for
each of the twelve walkers of each slice. Reads may return in any order.

The subordinate must answer every read, including a read of a table that has
been freed after a shootdown. A walk dropped by a shootdown can still have one
read outstanding when SD_DONE leaves, and the block discards its data.

9 Test
======

9.1 Test pins
-------------

The test pins are scan_en, scan_mode, scan_in[23:0] and scan_out[23:0]. They
take the values of the following table.

==========  =======  =========  =========================================
State       scan_en  scan_mode  Clocks
==========  =======  =========  =========================================
functional  0        0          900 MHz and 750 MHz
shift       1        1          both at 100 MHz from the tester, in phase
capture     0        1          pulses from the tester
==========  =======  =========  =========================================

In functional operation the chip ties scan_en and scan_mode to 0. With
scan_mode at 1 the reset synchronizers are bypassed, so the tester drives
core_rst_n and fabric_rst_n straight to the registers of their domains. Every
clock gate is an ICG cell whose test enable is scan_en, so every gated clock
runs during shift. Capture is timed by mode func.

9.2 Chains
----------

The block has full scan in 24 chains. Each scan_out bit ends the chain that
starts at the scan_in bit of the same index. A chain of bits [15:0] enters
partition copy k at its own scan input, runs through that partition's chain
and leaves it on the top's own core_clk flops before it reaches its scan
output. The chains are given in the following table (``make scan-shift``,
run 17).

=========  ==========  =========================================  =================
Bits       Clock       Chains                                     Flops a chain
=========  ==========  =========================================  =================
[4k+3:4k]  core_clk    copy k's four chains, each then top flops  1,508 (855 + 653,
                                                                  854 + 654)
[21:16]    core_clk    the top's own                              1,509 to 1,510
[23:22]    fabric_clk  the top's own                              501
=========  ==========  =========================================  =================

A pattern takes 1,510 shift cycles, set by the longest chain, against 3,252
in release 1.0. The longest core_clk chain lies 0.1% above the mean of the 22
core_clk chains, 1,508.5 flops, and the floorplan and scan check holds it
within 10% of that mean. The two fabric_clk chains are shorter, since the
fabric domain holds 1,002 scan flops.

The block holds 20,512 scan flops of its own and 3,419 in each partition copy,
none outside a chain. The scan flops (SDFHx1) have an inverting output only,
so data inverts along a chain, and the scan check's report gives each chain's
count of inversions. No chain crosses a clock domain or ends on the first
stage of a synchronizer, and no chain holds a lockup latch. Within each level
the chains follow the clock tree, so consecutive flops mostly share a leaf of
the tree.

10 SRAMs and power
==================

The block holds 16 SRAMs of 256x128 in the partitions and two of 256x64 in the
context table. Their views are abstract and have a typical corner only. The
timing at the slow and fast corners uses the typical view with a derate of
10%, and the power and drop analyses assume 3 mW for each 256x128 SRAM and
1.5 mW for each 256x64 SRAM. Every figure that rests on the SRAMs' timing or
power is therefore an estimate. The power figures are given in the following
table.

=======================  ==================  ==========================
Figure                   Value               Source
=======================  ==================  ==========================
Block, workload run, TT  121.7 mW, estimate  top sign-off, run 17
Each partition copy      24.61 mW, estimate  partition sign-off, run 17
SRAMs, whole block       51 mW, assumed      Cranefly-PTW Specification
=======================  ==================  ==========================

11 Estimated and not measured
=============================

The following figures and properties are estimated, or were not measured in
run 17.

- Every timing and power figure that rests on the SRAMs' typical view, as
  Section 10 gives. This includes the worst slack inside each level and the
  drop figures of Section 4.3.
- Dynamic drop, electromigration and the package, none of which was analysed.
- DRC outside the windows that the sign-off command draws, 314 of the die's
  1,568 at the top and 36 of 169 in the partition in run 17. Within them,
  DRC does not judge the rules that the kit's own blocks also break, which
  hold 301,483 markers in 16 rules at the top and 15,832 in 11 rules in the
  partition.
- Devices in LVS, since the kit has no LVS deck. The GDS's metal and vias are
  traced to the cells' pins, and the top traces the partition copies to their
  pins only.
- The timing of mode shift through the Liberty views, which are written in
  mode func only. Shift is timed on the netlist with its SPEF and the SDC of
  mode shift.
- The port slack comparison of Section 12.3 with its routed side timed as
  sign-off times it.
- The views leave out path exceptions given with -to or -through, which the
  crossings between core_clk and fabric_clk use. The partition has no
  crossing.

12 Hand-off views
=================

12.1 Views
----------

Each level's views are written from its signed-off database into
``build/handoff/LEVEL/`` by ``make handoff``. From release 1.3 the top's
views are those of ECO 1, whose database ``make eco1`` writes into
``build/eco1/layout/cranefly_ptw`` from the release's routed base top
(Cranefly-PTW Flow Library, Section 4), and which the sign-off configuration
``cranefly_ptw_eco1`` signs off. The partition's views are unchanged since
release 1.1. In run 23, the release run of release 1.4, ``make handoff`` took
83 s beside the base top's sign-off run. ``make handoff`` reads the routed
layout of the partition under ``build/layout`` and of the top under
``build/eco1/layout``
(``6_final.odb``, ``.def``, ``.gds``, ``.spef`` and ``.v``) and the
partition's abstract and Liberty views beside it, as ``make signoff`` leaves
them, and the technology set-up that ``make tech`` writes into
``build/tech``. It never runs a layout stage itself, and it stops at the first
file that is missing, or when the set-up names no Liberty files for a
corner. With ``BUILD=FOLDER`` on the command line, the layout and the
views are taken from and written under that folder instead. The partition's
abstract and Liberty views are those that the top was built and signed off
with. The views are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Contents
     - Checked with
   * - ``LEVEL.gds``
     - Layout. The top's holds the four partition copies merged in. The
       SRAMs are empty cells, since their views carry no layout
     - ``make handoff-netlist``: by its SHA-256, the file that sign-off's DRC
       and LVS judged
   * - ``LEVEL.lef``
     - Abstract: outline, pins, supply pins, obstructions on every layer but
       in the keep-out and the corridor
     - ``make handoff-pins``, and the partition's also ``make
       handoff-netlist`` as the file that the top's sign-off read
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views of mode func, one corner each, with the clock insertion
     - ``make handoff-model``, and the partition's also ``make
       handoff-netlist`` as the files that the top's sign-off read
   * - ``LEVEL.v``
     - Netlist with fill and tap cells
     - the same database as the next row
   * - ``LEVEL_logic.v``
     - Netlist without fill, tap and decap cells
     - ``make handoff-netlist``
   * - ``LEVEL.spef``
     - Extracted parasitics of the routed database, one set for every corner
       of the kit
     - read by ``make handoff-model`` with the routed database
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, with every budget tied to its reference
       register's clock pin, with times in ps and loads in fF
     - ``make handoff-sdc``

The top's netlist holds the partition copies as instances of ``ptw_slice``,
whose own netlist and views are in ``build/handoff/ptw_slice/``.

12.2 Checks
-----------

``make handoff-checks`` runs the four checks below, and ``make
handoff-checks-bad`` shows each of them failing on a bad input from
``tests/cases``. ``handoff-netlist`` also reads the report of each level's
whole sign-off run, which the sign-off command leaves in
``build/signoff/LEVEL/``. Where the views come from another folder, that
folder's ``signoff/LEVEL/`` is read, or the folder that
``HANDOFF_SIGNOFF_DIR`` names; for the top, that is the run of
``cranefly_ptw_eco1``. Their results on the partition's database and the ECO
top's database of run 23 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 48 32

   * - Target
     - What it compares
     - Result, run 23
   * - ``handoff-pins``
     - Every LEF pin against the netlist's ports by name and direction, and
       its edge and layer against Section 2.1, and the partition's pins
       against its west edge and M4
     - pass: 1,377 of 1,377 and 355 of 355 pins
   * - ``handoff-model``
     - Each port group's worst setup and hold slack, mode func, at the slow,
       typical and fast corners, from the Liberty view in a wrapper against
       the routed database with its SPEF, both with the committed SDC. The
       view may read at most 10 ps more optimistic and 30 ps more pessimistic
     - pass at both levels and all three corners, with every group within
       the band (Section 12.3)
   * - ``handoff-netlist``
     - The sign-off run passed equiv and rtl on the DEF and synthesized
       netlist that stand in the build, by their SHA-256, and the hand-off
       netlist's statements equal those of the run's export of that DEF. The
       GDS and the partition's views are the files that the runs read
     - pass at both levels: 26,971 statements in the partition and 126,105 statements in the ECO top equal the runs' export, and every file's SHA-256 matches
   * - ``handoff-sdc``
     - Each mode's written SDC against the committed one on the routed
       database with its SPEF at the slow corner: worst and total negative
       slack, the count of unconstrained endpoints, and every port's worst
       setup and hold slack, within 0.5 ps
     - pass: 2,763 figures a mode at the top and 719 in the partition, none
       differs

The views are written one corner a session, from the committed SDC without
its ``set_driving_cell`` line, so that no driver delay enters their arcs, and
with the clocks propagated. Each arc that starts or ends at a clock pin is a
table over the transition at that pin.

12.3 Port slack of the views
----------------------------

The port slack of the views missed its band at both levels in release 1.1
(run 15), because the comparison had three faults. The views were written as
intended in every respect checked: one corner a session, no driving cell, no
clock latency or transition set by the writer, one set of parasitics,
propagated clocks, and the clock trees' root cells inside the arcs. The
following table gives the shares of the three faults in the offset at one
port of each failing kind at the slow corner. Each share was measured by
taking its fix away again, on a build of release 1.1's commit 7fd8d48 with
run 15's layouts.

=========================================  ==============  =============  ================
Share of the offset                        ptw_slice       cranefly_ptw   cranefly_ptw
                                           in_valid, hold  axi_rid, hold  axi_araddr, hold
=========================================  ==============  =============  ================
View timed at a clock transition of 0 ps   +11.2 ps        +14.1 ps       -12.6 ps
Reconvergence credit on the routed side    none            none           -31.0 ps
Driving cell's early and late spread lost  +2.4 ps         +2.6 ps        +2.6 ps
Remainder, the view's own                  -1.8 ps         -3.6 ps        +2.9 ps
Offset, view against routed                +11.8 ps        +13.1 ps       -38.1 ps
=========================================  ==============  =============  ================

The transition of the partition's clock port falls with the corner (35, 24
and 18 ps at slow, typical and fast), which gave the offsets of 11.7, 6.4 and
3.7 ps. The top's fabric_clk port drives the first of the eight balance
cells (BUFx4) through 7.2 fF, and its transition of 49 ps slows that cell by
about 10 ps, which the view gives only when it is read at that transition.
The eight balance cells and the root buffer are common to every fabric_clk
register, so the timer credited 31 ps of reconvergence pessimism between a
port register and the reference register on every output path, against
23 ps on core_clk. Note that sign-off times the ports with that
credit, so a chip that times the block by its view reads the AXI4 outputs up
to 31 ps tighter in setup and in hold than the block's sign-off does.

Since the fix, each clock in the wrapper session stays ideal and gets the
transition that the routed block's clock port has from the SDC's driving
cell. The block's clock pin is moved to the early and late arrival of the
register that the SDC takes as the mean of the port registers, less the
arrival of the clock port's first load. The routed database is timed
without credit for clock reconvergence pessimism, because the reference
register stands in for a register outside the block, which shares no clock
buffer with the port registers. The driving cell's early and late delays
then differ on the two sides of every port path, and the reference arrivals
keep that difference.

The widest difference over all groups and the three corners is given in the
following table, before the fix in release 1.1 (run 15), after it in release
1.2 (run 17), and on the views of releases 1.3 (run 19) and 1.4 (run 23),
whose top views come from ECO 1's database. Runs 15 and 17 timed the routed
side on the layout tool. Since release 1.3 both sides are timed on
OpenROAD's timer, as sign-off times them (Cranefly-PTW Flow Library, Section
3.4), which on release 1.2's databases read +4.3 and -2.2 ps in the partition
and +6.4 and -10.7 ps at the top. A positive difference means that the view
reads more slack than the routed database.

============  ==========================  ========================  ========================  ========================
Level         Before the fix, run 15      After the fix, run 17     Release 1.3, run 19       Release 1.4, run 23
============  ==========================  ========================  ========================  ========================
ptw_slice     +11.8 ps (in_valid and 13   +1.5 ps (fetch_addr,      +4.3 ps (sweep_done,      +4.3 ps (sweep_done,
              more input groups, hold,    output hold, slow), -2.2  output hold, slow), -2.2  output hold, slow), -2.2
              slow), -13.5 ps             ps (fetch_walker, output  ps (fetch_credit, input   ps (fetch_credit, input
              (fetch_valid, output hold,  setup, typical), pass     hold, slow), pass         hold, slow), pass
              slow), 14 groups fail
cranefly_ptw  +13.2 ps (axi_rresp, input  +3.2 ps (axi_arvalid,     +6.4 ps (axi_rready,      +1.9 ps (cfg_out_last,
              hold, slow), -38.1 ps       output hold, slow),       output hold, slow),       output hold, slow), -7.7
              (axi_arid, output hold,     -14.7 ps (cfg_in_valid,   -11.2 ps (cfg_out_ready,  ps (rsp*_ready, input
              slow), 11 groups fail       input setup, slow), pass  input setup, slow), pass  hold, slow), pass
============  ==========================  ========================  ========================  ========================

On the ECO's views of release 1.3 the top's pessimistic end was 0.5 ps wider
than on release 1.2's, at cfg_out_ready, the ready input of the
configuration reply, which the ECO's new cone of the reply register reads.
Release 1.4's top is a new layout, whose widest differences are
+1.9 ps and -7.7 ps. The partition's views are unchanged.

The optimistic bound of 10 ps is the hold margin that the top's layout keeps
at the fast corner, so a hold miss that the views hide is smaller than that
margin. The pessimistic bound of 30 ps is the tolerance within which the
layout's stage estimates must predict sign-off (Cranefly-PTW Specification,
Section 12.5).

Until release 1.2 the check timed the routed side with the layout tool, which
times gate inputs that carry one signal as switching together and takes the
reference pin's early clock arrival for output budgets, where sign-off's
timer differs (Run 16: worst paths timed as sign-off times them, Section 1).
From release 1.3 both sides are timed on OpenROAD's timer.

12.4 Reading the views
----------------------

The abstract and a Liberty view are read as in the following OpenROAD session,
here at the slow corner, from the project's root. The kit's technology LEF
comes first. It and the kit's Liberty files of each corner are named in
``build/tech/tech.tcl``, which ``make tech`` writes.

.. code-block:: tcl

   source build/tech/tech.tcl
   read_lef $tech_lef
   read_lef build/handoff/cranefly_ptw/cranefly_ptw.lef
   read_liberty build/handoff/cranefly_ptw/cranefly_ptw_slow.lib

The cell is ``cranefly_ptw`` in the library ``cranefly_ptw_slow``, with 1,377
signal pins and the supply pins VDD and VSS. A chip that times the block by
its view reads the view of each corner in that corner's session. The view's
arcs are read with the chip's derates like any cell's, as the check of
Section 12.3 reads them, and with the transition that the chip's clock has at
the block's clock pin.

The block's own netlist is timed in OpenSTA (``sta``), which links a netlist
from Liberty alone, as the following session does at the slow corner. The SDC
sources no file of its own. On the views of run 17 it gives a worst slack
of +66.4 ps setup and +31.1 ps hold at that corner, with the flow's
extraction. Both are estimates, since paths to and from the SRAMs are among
those timed.

.. code-block:: tcl

   source build/tech/tech.tcl
   foreach lib [concat $tech_slow_libs $tech_macro_libs] {
     read_liberty $lib
   }
   read_liberty build/handoff/ptw_slice/ptw_slice_slow.lib
   read_verilog build/handoff/cranefly_ptw/cranefly_ptw_logic.v
   link_design cranefly_ptw
   read_spef build/handoff/cranefly_ptw/cranefly_ptw.spef
   read_sdc build/handoff/cranefly_ptw/cranefly_ptw_func.sdc
   report_worst_slack -max
   report_worst_slack -min

The partition copies' insides are timed only through the partition's view in
this session. Flat timing across both levels is ``make measure-flat-timing``.

13 Rules for the integrator
===========================

The following properties of the block must not be changed.

- The keep-out's place and size, which the power map set, the corridor from
  it to the east edge, and the openness of both on every layer.
- The partition copies' places and orientations inside the block: u_slice0,
  u_slice2 and u_slice3 in R0 and u_slice1 mirrored (MX), so that the SRAM rows
  of u_slice0 and u_slice1 both border the keep-out's channel.
- The 65 bump sites of Section 4.1, each of which must have its bump.
- The block's orientation against the chip's logic: requests and responses
  face the port logic to the south, invalidations and acknowledgments the
  endpoint side to the north, and AXI4 and configuration the management block
  to the west.
- The ties of scan_en and scan_mode to 0 in functional operation, and
  fabric_rst_n as the ARESETn of the AXI4 subordinate.
