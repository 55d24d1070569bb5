==============================
Cranefly-PTW Integration Notes
==============================

1 Block
=======

Cranefly-PTW is the page-table walker and shootdown engine of the switch. It
serves all 36 endpoint ports from one instance on the die. It is delivered as
one hardened top level, ``cranefly_ptw``, which holds four copies of the
hardened partition ``ptw_slice``. Its outline is 275.18 um by 550.37 um. Its
floorplan and keep-out are given in Cranefly-PTW Specification, Section 8, and
its ports, budgets and registers in Cranefly-PTW Interface.

The keep-out of 25 um by 25 um is reserved for the switch's process and thermal
monitor. Its position, which the power map of the first top placement set, is
given in Cranefly-PTW Specification, Section 8.4.

2 Clocks
========

The block takes the two clocks of the following table. They are asynchronous to
each other, and the chip needs no phase relation between them.

==========  =============================  ============  ==========  ============================
Clock       Pin                            Mode func     Mode shift  Insertion delay to the ports
==========  =============================  ============  ==========  ============================
core_clk    middle of the west edge        900 MHz       100 MHz     not measured
fabric_clk  west edge, beside core_clk     750 MHz       100 MHz     not measured
==========  =============================  ============  ==========  ============================

The port budgets are the external delays that the chip's logic must meet,
counted from the mean clock arrival at the block's port registers. The chip
therefore balances the clock of its port logic to the block's insertion delay,
which the Liberty view of the top states for each clock. In mode shift both
clocks come from the tester.

3 Resets
========

Each clock has its own active-low reset, core_rst_n and fabric_rst_n. A reset
can be asserted asynchronously and is released inside the block through its own
synchronizer, so its release needs no timing relation to the clock. A reset must
be held low for at least eight cycles of both clocks, with both clocks running,
because each reset also clears the far side of the asynchronous FIFOs through a
synchronized copy.

At power-on both resets are held low while the clocks start, and they can be
released in either order. The block is ready for configuration and requests
once cfg_in_ready and req{k}_ready rise, after the reset sweeps of 256 cycles.

Either reset can also be asserted alone at any time. The behaviour of each reset
alone is given in Cranefly-PTW Interface, Section 11. fabric_rst_n must also be
the ARESETn of the AXI4 subordinate and of every stage between, because the
block relies on no beat of an earlier read returning after a fabric reset.

4 Port enable after reset
=========================

After a core reset every acknowledgment port is disabled and every counter is 0,
while an endpoint port can still owe acknowledgments from before. Management
brings the block into service in the following steps, which follow the port
enable procedure of Cranefly-PTW Interface, Section 9.2.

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

A port whose link goes down in operation is disabled by writing its bit to 0,
which also releases the shootdowns that wait for it. It is enabled again in
steps 4 and 5. Requests on the four request ports need no enable and can start
as soon as req{k}_ready is high.

A shootdown held at a core reset gets no SD_DONE. Management sends it again
after step 5 if its tables may still be cached.

5 Pins
======

The pins stand on the die edges of the following table. Their layers and
positions are those of the LEF view.

=====  ===============================================  =====
Edge   Groups                                           Pins
=====  ===============================================  =====
south  request ports 0 to 3, response ports 0 to 3      720
north  invalidation, acknowledgment                     133
west   clocks, resets, scan, configuration, AXI4 read   524
=====  ===============================================  =====

The budgets of every pin are given in Cranefly-PTW Interface, Section 1.2. The
requests and responses come from port logic across the die, the invalidations
and acknowledgments from the endpoint side to the north, and configuration from
the adjacent management block.

6 AXI4 read master
==================

The master issues single-beat reads of 32 bytes and has only the AXI4 signals
listed in Cranefly-PTW Interface, Section 1.2. The chip ties the other AR
signals of its interconnect, among them the protection, cache, lock and QoS
fields, to the values that the switch uses for table reads. Each ID has at most
one read outstanding, and the block has at most four times WALKERS reads
outstanding, 48 with the twelve walkers of each slice. Reads may return in any
order.

The subordinate must answer every read, including a read of a table that has
been freed after a shootdown. A walk dropped by a shootdown can still have one
read outstanding when SD_DONE leaves, and the block discards its data.

7 Power
=======

The supply nets are VDD and VSS. The top's mesh on M8 and M9 carries them over
the die except the keep-out, and it is fed on its M9 straps at the bump sites
that the block's power plan places. The chip connects a bump to every site.

The block's static drop limit is 3% of the supply on each rail, counted from its
feed points. It is shared as 1% in a partition and 2% at the top. The drop in
the chip's package and bumps comes on top of it and belongs to the chip's own
budget. The analysis assumes 3 mW for each of the 16 SRAMs of 256x128 and
1.5 mW for each of the two of 256x64. The measured figures are entered in the
following table.

======================  =====  ==================================  ============
Figure                  Limit  Run                                 Measured
======================  =====  ==================================  ============
Power in the workload   none   test=workload on the final netlist  not measured
Static drop, partition  1%     partition sign-off                  not measured
Static drop, top        2%     top sign-off                        not measured
======================  =====  ==================================  ============

The SRAM views are abstract and have a typical corner only, so the power and
drop figures that rest on them are estimates.

8 Scan
======

The scan ports are scan_in[23:0], scan_out[23:0], scan_en and scan_mode. The
chains and their clocks are given in Cranefly-PTW Interface, Section 1.3. The
test pins take the values of the following table.

===============  =======  =========  ==========================================
State            scan_en  scan_mode  Clocks
===============  =======  =========  ==========================================
functional       0        0          900 MHz and 750 MHz
shift            1        1          both at 100 MHz from the tester
capture          0        1          pulses from the tester
===============  =======  =========  ==========================================

In functional operation the chip ties scan_en and scan_mode to 0. With
scan_mode at 1 the reset synchronizers are bypassed, so the tester drives the
resets directly. The chain lengths are entered in Cranefly-PTW Specification,
Section 13, once the chains are stitched.

9 Views
=======

The block is delivered with the views of the following table. Each is built by
a make target of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 20 46 20

   * - View
     - Levels
     - Contents
     - Make target
   * - GDS
     - top, merged
     - Layout of the top with the four partitions and the SRAMs
     - not yet named
   * - LEF
     - top, partition
     - Outline, pins, supply pins and obstructions
     - not yet named
   * - Liberty
     - top, partition
     - Timing views at the slow corner for setup and the fast corner for
       hold, in modes func and shift
     - not yet named
   * - Netlist
     - top, partition
     - Verilog of the routed design
     - not yet named
   * - SPEF
     - top, partition
     - Extracted parasitics at each corner
     - not yet named
   * - SDC
     - top, partition
     - Constraints by mode, func and shift, arranged by clock and interface
     - not yet named

The timing views rest on SRAM models with a typical corner only, so their
figures are estimates.
