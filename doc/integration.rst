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
Outline                       275.184 um by 550.368 um     LEF view, run 27
Signal pins                   1,377                        LEF view, run 27
Supply nets                   VDD and VSS, pins on M9      LEF view, run 27
Routing layers used           M2 to M7 signals, M8 and M9  layout, run 27
                              supply
core_clk, mode func           1.111 ns (900 MHz)           specification
fabric_clk, mode func         1.333 ns (750 MHz)           specification
Logic cells, top level's own  45,270 in the ECO's netlist  ECO top's sign-off, run 27
                              (base top: 46,766)
Worst slack, all modes        setup +53.6 ps (slow), hold  ECO top's sign-off, run 27
                              +11.3 ps (fast)
Power, workload run, TT       121.6 mW, estimate           ECO top's sign-off, run 27
ID register                   0x0000_0002_5054_5743        Cranefly-PTW Interface,
                              (revision 2)                 Section 9.1
============================  ===========================  ==========================

Release 1.5 hands off the top of ECO 1, which adds the register ACK_PENDING
and revision 2 of the ID (Sections 7.3 and 12.1), made on release 1.5's
routed base top. Release 1.5 mends two defects of release 1.4. In the
partition, a walk's waiters ask for their response slots only once the walk's
cache fill is written, so a request made after a walk response hits on its
own lookup (Cranefly-PTW Specification, Section 6). At the top, an
acknowledgment pulse in the cycle of a broadcast is judged against the
counter's value before that broadcast (Cranefly-PTW Interface, Section 13).
Both levels are laid out anew from the mended netlists, the partition on the
freeze outline; the floorplan, grid, corridor and clock structure are those
of release 1.4, but the pins stand where the pin placer put them for the new
netlists (Section 2.2). The ECO changes no pin, port budget, clock tree, scan
chain or supply, and no cell of the partition. Its release run is run 27, in
which the ECO top passes 30 checks of its own sign-off configuration, the
frozen check among them, with a worst slack of +53.6 ps setup at the slow
corner and +11.3 ps hold at the fast corner, and the partition passes every
check of its sign-off with a worst slack of +73.6 ps setup and +13.5 ps hold.
Five checks do not apply to the base top, because the kit has no antenna
rules, the configuration freezes nothing and lists no rebuilt view and no
fault, and the run records its figures without comparing them.

Figures that name run 27 are release 1.5's. Figures that name run 23 are
release 1.4's, and those that name run 17 release 1.2's; a section that
names them gives a figure that was not measured again on release 1.5's
layouts, unless a sentence names run 27. Figures that name run 11 are release
1.0's and are given for comparison. The hand-off views' port timing is within
its allowed band at both levels (Section 12.3).

2 Pins
======

2.1 Edges
---------

Every signal pin stands on the edge that the pin plan of Cranefly-PTW
Specification, Section 8.5 gives it. Pins on the west edge are on the
horizontal layers M4 and M6, and pins on the north and south edges on the
vertical layers M5 and M7. The pins of each edge are given in the following
table (LEF view, run 27).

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
place and layer of every pin is in the LEF view (run 27, release 1.5).

The pin placer puts each pin inside its group's span from the netlist's
connections, and only core_clk has a fixed place. Release 1.5's netlists
differ from release 1.4's, so its pins stand elsewhere: against a floorplan
of release 1.4's commit built again in run 27, 121 of the 1,377 pins kept
their place and layer, and a pin moved 8.1 um along its edge on average and
134.7 um at most (Cranefly-PTW Runs, run 27, Section 2). Every pin keeps its
edge, its layers and its group's region. A chip that was routed to release
1.4's view must take the new places from the view.

=====  ==========================  ====  ======  ================
Edge   Group                       Pins  Layers  Span, um
=====  ==========================  ====  ======  ================
south  req0_data                   96    M5, M7  2.19 to 109.71
south  req1_data                   96    M5, M7  3.98 to 113.29
south  req2_data                   96    M5, M7  5.78 to 142.19
south  req3_data                   96    M5, M7  94.28 to 145.55
south  req{k}_valid, req{k}_ready  8     M5, M7  94.00 to 107.44
south  rsp0_data, valid, ready     82    M5, M7  117.42 to 142.76
south  rsp1_data, valid, ready     82    M5, M7  113.58 to 139.31
south  rsp2_data, valid, ready     82    M5, M7  115.86 to 141.20
south  rsp3_data, valid, ready     82    M5, M7  113.39 to 144.97
north  inv_data                    96    M5, M7  79.60 to 145.36
north  inv_valid                   1     M5      59.92
north  ack_valid                   36    M5, M7  54.42 to 72.49
west   scan_in, scan_out           48    M4, M6  0.78 to 549.52
west   scan_en                     1     M4      189.90
west   core_clk                    1     M4      275.20
west   fabric_clk                  1     M4      317.29
west   core_rst_n, fabric_rst_n    2     M6, M4  307.22, 308.08
west   scan_mode                   1     M4      307.60
west   cfg_in and cfg_out          134   M4, M6  283.79 to 309.23
west   axi_r channel               267   M4, M6  183.47 to 319.63
west   axi_ar channel              69    M4, M6  283.98 to 335.53
=====  ==========================  ====  ======  ================

All pins of the north and south edges stand within the spine, west of x =
145.58 um. The partition's own pins, 355 of them, are all on its west edge on
M4, where they abut the spine (``ptw_slice`` LEF view, run 27).

2.3 Partition clock pin
-----------------------

The partition's clock pin core_clk stands on its west edge at y = 97.55 um of
its 122.256 um height, on M4, 36.4 um north of the middle (``ptw_slice`` LEF
view, run 27; 101.00 um in releases 1.1 to 1.4). The pin placer puts it
there, as it puts the partition's other pins. The first plan put it at the
middle of the edge. Release 1.4's clock plan keeps it in the partition's
register band, since a trial with the pin at the middle raised the
partition's insertion by 34.5 ps and saved only 14.8 ps at the top
(Cranefly-PTW Specification, Section 9.1). In the mirrored copy u_slice1 the
pin stands 24.71 um above the copy's south edge. The top's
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
the sum of the two levels' worst points is an upper bound. In run 27 the top's
worst point on VDD is at x = 209.304 um, y = 330.204 um in u_slice1, and on
VSS at x = 209.304 um, y = 62.22 um in u_slice3, as in run 17. The
partition's worst point is by the clock buffer of an SRAM, at x = 107.46 um,
y = 86.13 um (VDD) and 85.86 um (VSS) in its own coordinates. The measured figures are given in the
following table, at a supply of 0.7 V. They rest on the SRAMs' stated power
and are estimates.

====================  =====  ===============  ===============  ==========================
Drop                  Limit  VDD              VSS              Source
====================  =====  ===============  ===============  ==========================
Partition, own        1%     0.188%, 1.31 mV  0.204%, 1.43 mV  partition sign-off, run 27
Top, worst point      2%     0.812%, 5.68 mV  0.900%, 6.30 mV  ECO top sign-off, ir, run 27
Both levels, at most  3%     1.000%, 6.99 mV  1.104%, 7.73 mV  sum of the two rows
====================  =====  ===============  ===============  ==========================

Both levels meet their shares on both rails in run 27, and the sum is 1.10%
on the worse rail, VSS (1.12% in run 17). The drop map of run 27 (``make
drop-map``) reads the same worst points at the top, and outside the
partitions its worst node is at the context table's SRAM bank 0, with
0.535% on VDD and 0.513% on VSS. With the corridor
and the site left out for it, the top's drop differs from that of run 11
(0.812% on VDD and 0.902% on VSS) by 0.001% of the supply or less on both
rails. The drop of the chip's package, bumps and its own grid above the block
comes on top and belongs to the chip's budget.

5 Clocks
========

5.1 Entry points
----------------

The block takes the two clocks of the following table, at the pins that the
LEF view of run 27 places. core_clk's pin has a fixed place, the same in
every release since 1.0. fabric_clk's pin stands where the pin placer puts
it, which moves with the netlist: a floorplan of release 1.4's commit, built
again in run 27, has it at y = 310.16 um on M6 (Section 2.2). They are
asynchronous to each other, and the chip needs no phase relation between them.

==========  ============================  =========  ==========
Clock       Pin                           Mode func  Mode shift
==========  ============================  =========  ==========
core_clk    west edge, y = 275.20 um, M4  900 MHz    100 MHz
fabric_clk  west edge, y = 317.29 um, M4  750 MHz    100 MHz
==========  ============================  =========  ==========

core_clk reaches each partition copy at its clock pin, which stands on the
partition's west edge at y = 97.55 um of its 122.256 um, on M4 (``ptw_slice``
LEF view, run 27, and Section 2.3). fabric_clk serves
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
(``make measure-clocks`` and the ECO top's sign-off, run 27). Arrivals are
midway between early and late, as the budgets take them.

==========  ======  ==============  ================  ====================  =======
Clock       Corner  All registers   Port registers    Port registers' skew  Limit
==========  ======  ==============  ================  ====================  =======
core_clk    SS      377.3 ps        376.8 ps          16.1 ps               55.6 ps
core_clk    TT      280.0 ps        280.5 ps          13.6 ps               55.6 ps
core_clk    FF      224.8 ps        225.8 ps          12.2 ps               55.6 ps
fabric_clk  SS      394.3 ps        393.2 ps          8.6 ps                66.7 ps
fabric_clk  TT      288.9 ps        288.7 ps          8.7 ps                66.7 ps
fabric_clk  FF      227.2 ps        227.4 ps          8.8 ps                66.7 ps
==========  ======  ==============  ================  ====================  =======

fabric_clk keeps delay cells at its root, 9 in run 27 (8 in release 1.4),
that bring it near the core tree's mean arrival in mode shift, the clock
plan's reason (Cranefly-PTW Specification, Section 9.2). The skew of the
top's own core_clk registers is 27.6 ps without derates and 81.5 ps with them
at the slow corner (``make measure-clocks``, run 27; 45.5 and 95.1 ps in
release 1.4), against the clock plan's 30 ps (Cranefly-PTW Specification,
Section 9).

The block's Liberty views give the insertion delay from each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``. The partition's views give
its internal insertion, to which the block's tree is balanced. Both are given
in the following table in ps, for a rising clock at zero slew (views of run
27, written from the ECO top's database, one corner a session).

============  ==========  ==============  ==============  ==============
View          Clock       Slow            Typical         Fast
============  ==========  ==============  ==============  ==============
cranefly_ptw  core_clk    347.3 to 400.9  257.0 to 296.9  206.5 to 238.0
cranefly_ptw  fabric_clk  354.3 to 378.4  261.6 to 282.0  206.7 to 225.3
ptw_slice     core_clk    150.5 to 181.5  110.6 to 132.2  87.8 to 106.0
============  ==========  ==============  ==============  ==============

A timing tool that reads the views with ideal clocks puts the block's clock
pin at this insertion, negated, taking the early time from the minimum and the
late time from the maximum. The check of Section 12.3 found the early time
taken at the clock's transition and the late time at zero transition.
With the arrivals of run 27, the port registers' mean of the first table lies
inside that range at every corner for core_clk. For fabric_clk it lies above
the range, by 14.8, 6.7 and 2.1 ps at the slow, typical and fast corners:
the view's fabric_clk insertion at zero slew reads up to 378.4 ps at the slow
corner, against a mean arrival of 393.2 ps at the port registers and 394.3 ps
over all fabric_clk registers, where release 1.4's lay inside its range. The
views' port arcs still agree with the routed block within their band
(Section 12.3), so the difference lies in the insertion figures alone. Its
cause is not known.

The partition's port registers have a mean arrival of 193.6 ps at the slow
corner, 139.7 ps at the typical and 109.1 ps at the fast corner (``make
measure-clocks``, run 27), and all its registers a mean of 191.2, 138.2 and
108.1 ps. These lie 9.7, 6.0 and 2.1 ps above the maximum of its view at
zero slew. The partition's insertion is 7.2 ps later at the slow corner than
in release 1.4 (184.0 ps over all registers), with its clock pin 3.45 um
lower.

6 Port budgets
==============

6.1 Budgets and registers
-------------------------

Every port sees a BUFx2_ASAP7_75t_L driver and a load of 8 fF, and its minimum
external delay is 0. The budgets of mode func, the register that each port
meets inside the block, and the worst slack of each group on the routed
database with its extracted parasitics are given in the following table. Setup
slack is at the slow corner and hold slack at the fast corner, measured by
``make handoff-model`` on the databases of run 27. No port path passes
through an SRAM.

=============================  ======  =======  ==========================================  =====  =====
Group                          In, ps  Out, ps  Register behind the pin                     Setup  Hold
=============================  ======  =======  ==========================================  =====  =====
req{k}_valid                   600              ``gen_req_port[k].u_req_port.arrive_q``     169.3  28.8
req{k}_data                    600              ``gen_req_port[k].u_req_port.port_data_q``  54.0   24.5
req{k}_ready                           580      ``ready_q`` and ``u_core_ready_reset``      121.7  119.9
rsp{k}_valid                           580      ``gen_rsp_port[k].u_rsp_port.rsp_valid``    168.8  113.5
rsp{k}_data                            580      ``gen_rsp_port[k].u_rsp_port.rsp_data``     181.3  49.3
rsp{k}_ready                   600              ``u_rsp_xbar`` and ``u_sd_tracker``, logic  56.1   22.4
inv_valid                              610      ``u_sd_tracker.inv_valid_q``                251.2  110.5
inv_data                               610      ``u_sd_tracker.inv_entry_q``                137.8  51.5
ack_valid                      600              ``u_ack_count.pulse_q``                     142.6  25.9
cfg_in_valid, cfg_in_last      450              ``u_cfg.ready_q``, ``u_cfg.in_last_q``      300.8  33.5
cfg_in_data                    450              ``u_cfg.in_data_q``                         309.1  35.9
cfg_in_ready                           450      ``u_core_ready_reset.stage2_n``             237.5  118.7
cfg_out_valid, last, data              450      ``u_cfg.cfg_out_*``                         308.6  91.6
cfg_out_ready                  450              ``u_sd_tracker.awaiting_q``, logic first    106.1  48.0
axi_arvalid, axi_rready                530      ``u_fabric_reset.stage2_n``                 384.8  92.4
axi_araddr, axi_arid                   530      ``u_axi_rd.axi_araddr``, ``axi_arid``       316.9  97.0
axi_arready                    500              ``u_axi_rd.u_address_gate``, clock gate     277.4  32.7
axi_rvalid                     500              ``u_axi_rd.rready_q``                       451.8  23.4
axi_rid, axi_rdata, axi_rresp  500              ``u_axi_rd.capture_word_q``, ``_error_q``   159.6  14.7
scan_in, scan_out              555     555      first and last flop of each chain           73.7   28.4
=============================  ======  =======  ==========================================  =====  =====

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
partition's routed database the worst boundary slack is 138.8 ps setup at the
slow corner and 15.7 ps hold at the fast corner (``make handoff-model``, run
27).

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
run 27).

=========  ==========  =========================================  =================
Bits       Clock       Chains                                     Flops a chain
=========  ==========  =========================================  =================
[4k+3:4k]  core_clk    copy k's four chains, each then top flops  1,510 (855 + 655,
                                                                  854 + 656)
[21:16]    core_clk    the top's own                              1,510 to 1,511
[23:22]    fabric_clk  the top's own                              501
=========  ==========  =========================================  =================

A pattern takes 1,511 shift cycles, set by the longest chain, against 3,252
in release 1.0. The longest core_clk chain lies 0.06% above the mean of the
22 core_clk chains, 1,510.1 flops, and the floorplan and scan check holds it
within 10% of that mean. The two fabric_clk chains are shorter, since the
fabric domain holds 1,002 scan flops.

The block holds 20,549 scan flops of its own and 3,419 in each partition copy,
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
Block, workload run, TT  121.6 mW, estimate  ECO top sign-off, run 27
Each partition copy      24.57 mW, estimate  partition sign-off, run 27
SRAMs, whole block       51 mW, assumed      Cranefly-PTW Specification
=======================  ==================  ==========================

11 Estimated and not measured
=============================

The following figures and properties are estimated, or were not measured in
run 27.

- Every timing and power figure that rests on the SRAMs' typical view, as
  Section 10 gives. This includes the worst slack inside each level and the
  drop figures of Section 4.3.
- Dynamic drop, electromigration and the package, none of which was analysed.
- DRC outside the windows that the sign-off command draws, 314 of the die's
  1,568 at the top and 36 of 169 in the partition in run 27. Within them,
  DRC does not judge the rules that the kit's own blocks also break, which
  hold 305,852 markers in 16 rules at the top and 16,873 in 12 rules in the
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
``cranefly_ptw_eco1`` signs off. Both levels' views are new in release 1.5,
whose partition and base top are new layouts. In run 27, the release run of
release 1.5, ``make handoff`` took 129 s beside the base top's sign-off run. ``make handoff`` reads the routed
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
top's database of run 27 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 48 32

   * - Target
     - What it compares
     - Result, run 27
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
     - pass at both levels: 27,585 statements in the partition and 130,619 statements in the ECO top equal the runs' export, and every file's SHA-256 matches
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
1.2 (run 17), and on the views of releases 1.4 (run 23) and 1.5 (run 27),
whose top views come from ECO 1's database. Release 1.3's views (run 19)
read +4.3 and -2.2 ps in the partition and +6.4 and -11.2 ps at the top. Runs 15 and 17 timed the routed
side on the layout tool. Since release 1.3 both sides are timed on
OpenROAD's timer, as sign-off times them (Cranefly-PTW Flow Library, Section
3.4), which on release 1.2's databases read +4.3 and -2.2 ps in the partition
and +6.4 and -10.7 ps at the top. A positive difference means that the view
reads more slack than the routed database.

============  ==========================  ========================  ========================  ========================
Level         Before the fix, run 15      After the fix, run 17     Release 1.4, run 23       Release 1.5, run 27
============  ==========================  ========================  ========================  ========================
ptw_slice     +11.8 ps (in_valid and 13   +1.5 ps (fetch_addr,      +4.3 ps (sweep_done,      +5.2 ps (scan_out,
              more input groups, hold,    output hold, slow), -2.2  output hold, slow), -2.2  output hold, slow), -2.8
              slow), -13.5 ps             ps (fetch_walker, output  ps (fetch_credit, input   ps (core_rst_n, input
              (fetch_valid, output hold,  setup, typical), pass     hold, slow), pass         hold, slow), pass
              slow), 14 groups fail
cranefly_ptw  +13.2 ps (axi_rresp, input  +3.2 ps (axi_arvalid,     +1.9 ps (cfg_out_last,    +4.6 ps (axi_arid,
              hold, slow), -38.1 ps       output hold, slow),       output hold, slow), -7.7  output hold, slow),
              (axi_arid, output hold,     -14.7 ps (cfg_in_valid,   ps (rsp*_ready, input     -10.9 ps (cfg_out_ready,
              slow), 11 groups fail       input setup, slow), pass  hold, slow), pass         input setup, slow), pass
============  ==========================  ========================  ========================  ========================

On the ECO's views of release 1.3 the top's pessimistic end was 0.5 ps wider
than on release 1.2's, at cfg_out_ready, the ready input of the
configuration reply, which the ECO's new cone of the reply register reads.
Release 1.4's top was a new layout, whose widest differences were
+1.9 ps and -7.7 ps. Release 1.5's partition and top are new layouts again,
and the top's pessimistic end is at cfg_out_ready once more, at -10.9 ps.
Within a group the widest single port reads -16.5 ps (axi_rdata[14], input
hold, slow), inside the band.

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
