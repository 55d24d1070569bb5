==================================================
Run 14: corridor to the monitor's keep-out
==================================================

1 Cause
=======

The abstract of run 11 obstructs every layer from M1 to M9 and Pad around the
keep-out, up to the box's edges. The switch could therefore reach its process
and thermal monitor only from above, through the open box, and no route for
the monitor's supply and signals was reserved in the block.

2 Change
========

- A corridor of the keep-out's height, 25 um, runs from the keep-out's east
  edge to the die's east edge, the nearest one (35.05 um away, against 129.7 um
  to the north edge). The floorplan derives its box from the keep-out's box and
  the die area, with its width and edge in the settings, and blocks it like
  the keep-out: a placement blockage and an obstruction on every routing
  layer (``flow/cranefly_ptw/floorplan.tcl``).
- The grid generator leaves the box open. The ten M9 straps and three pairs
  of the channel's M7 straps that cross it are cut, and each piece ends at its
  last via to the mesh on its own side. The M8 straps within the corridor's
  height keep only their part west of the keep-out, and the channel's M5 and
  M6 straps east of the keep-out are left out.
- The bump site whose pad reaches into the corridor is dropped. The flow's
  log reads ``pdn: 1 bump sites dropped in the corridor: VSS at 275, 425``
  and ``pdn: 175 bump pins on M9`` (176 before).
- The floorplan check gives two new verdicts, corridor_layers and
  corridor_clear, and ``check-floorplan-bad`` shows both failing on
  ``tests/cases/floorplan_corridor_bad.def``.

The abstract needed no change. Its writer already cuts every box that is
blocked on every routing layer out of the obstructions, so it opens the
corridor as it opens the keep-out.

3 Result
========

Both levels were rebuilt from the branch with ``make gds-top views-slice
THREADS=8``. The partition came out equal to run 11's, and its whole sign-off
run passed. On the top the sign-off command then ran the drop check, DRC
(twice, the second with ``--seed 2``), LVS, and the grid, routing and slack
checks, each run with its own ``--out`` folder under ``build/signoff``.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  ir           2 of 2 items passed, 1440 s
           note: static, with ideal supplies: VDD over its 89 pin shapes on M9; VSS over its 86 pin shapes on M9
   drop/VDD  0.81371 % (at most 2), 5.7 mV at u_slice1 (209.304, 330.204)
   drop/VSS  0.902 % (at most 2), 6.31 mV at u_slice3 (209.304, 62.22)
   PASS  drc          3 of 3 items passed, 1334 s
           note: the deck ran on 314 of the die's 1568 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 502 s
   PASS  slack        45 of 45 items passed, 1772 s
   PASS  grid         7 of 7 items passed, 1973 s
   PASS  routing      6 of 6 items passed, 2801 s
   figures: wire_length_um=7.8436e+05 period_ns=1.111 setup_slack_ns=0.038298 hold_slack_ns=0.008858

The floorplan check passes 16 of 16 on the placed and on the routed layout,
with these lines on the routed one.

.. code-block:: text

   PASS corridor_layers: 240.136,395.713 to 275.184,420.713, 25.0 um wide to the east edge, placement blocked 1, obstructed on 10 layers, missing {}
   PASS corridor_clear: 0 cells, 0 supply shapes, 0 signal shapes and 0 pin shapes inside

On the layout of run 11's flow, rebuilt from the same netlist, the same check
fails with 209 supply shapes and one pin shape in the box, and no signal wire.
The abstract leaves the keep-out and the corridor open on every layer, and no
obstruction or pin of it overlaps either box. The figures before and after are
given in the following table.

=====================================  ==================  ==================
Figure                                 Run 11              Run 14
=====================================  ==================  ==================
Bump sites on the die                  66, 33 of each net  65, 32 of VSS
Pin shapes in the abstract             89 VDD, 87 VSS      89 VDD, 86 VSS
Static drop, VDD                       0.812%, 5.69 mV     0.814%, 5.70 mV
Static drop, VSS                       0.902%, 6.32 mV     0.902%, 6.31 mV
Supply shapes in the corridor's box    209, and one pin    0
Setup slack, SS, mode func             +61.4 ps            +38.3 ps
Hold slack, FF                         +5.9 ps             +8.9 ps
Flow's setup slack after routing, SS   +59.5 ps            +32.1 ps
Wire length                            790,720 um          784,360 um
Router violations, DRC, LVS            0, pass, pass       0, pass, pass
=====================================  ==================  ==================

The flow's figures of run 11 are those of its flow rebuilt from the same
netlist, which repeat the release layout's. The corridor's obstructions moved
global placement slightly from its 240th iteration on, and the later stages
took another course. The worst setup path, in the flow and at sign-off, is
now a reset path in the spine, from u_core_reset.stage2_n to a synchronizer
input of the AXI4 master's read FIFO, which carries 16 hold buffers from the
repair of mode shift. It lies far from the corridor, through which no signal
of run 11 ran, so the loss of 23 ps comes from the flow's course and not from
the corridor's place.

4 Not run
=========

The top's checks of clocks, electrical limits, power, placement, macros and
the function and logic groups were not run on this layout, so the documents
keep run 11's figures for them. Both DRC draws sampled a window at the
corridor's north edge and none at its south edge, where the grid generator
left a thin VDD strip on M8 (y = 395.506 to 395.606 um) as under the keep-out
in run 11. The routing check, which holds every wire of the die to the
technology LEF's rules, passed there. The setup slack moved by more than the
record check's 22 ps (2% of the period) against ``runs/signoff.csv``, so the
next whole run fails that check until the file is written again with
``--record``.
