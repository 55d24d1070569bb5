==========================================================
Run 25: release run of the mends, stopped at the partition
==========================================================

1 Verdict
=========

``make signoff SIGNOFF_FLAGS=--record`` was started at 13:02 from a clean
checkout of commit 62d2d97, the mends of run 24 with their tests, beside the
locked limits, with an empty build folder and four layout threads. The
partition's sign-off ended at 13:15 with a failure, and the run was stopped by
hand at 13:20, while the top's layout was being built, because both causes
also fail the two tops.

.. code-block:: text

   SIGNOFF FAIL ptw_slice (not signed off): 26 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  mutants      1 of 2 items passed, 676 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 15635 (at most 15600)

Every other check of the partition passed, with +56.4 ps setup and +15.1 ps
hold, as in run 24's trial. The partition's layout equals run 24's (the same
DEF), and no top was judged. The ``runs/signoff.csv`` that the run wrote is
not kept.

2 Outline
=========

The partition's floorplan sized the core from the synthesized cell area for
54% starting utilization, snapped to the macro grid of 0.432 um. The mends
added cells, and the core's height crossed one grid step, from 117.94 to
118.37 um. The die grew from 127.44 by 122.26 um to 127.44 by 122.69 um
(15,635 um2 against the freeze outline's goal of at most 15,600 um2), and the
top, whose column is built on the partition, from 275.18 by 550.37 um to
276.48 by 552.53 um (152,763 um2 against at most 151,500 um2).

The floorplan now lays out the core of the freeze outline, 123.12 by
117.94 um, held in ``flow/ptw_slice/settings.tcl``, and reports the share of
it that cells, taps and SRAMs take. On the mended RTL the starting
utilization is 54.1%, within the floorplan check's 54 +- 1%. The
Specification's outline section says that later RTL keeps the outline.

On the held outline the top's global route was judged again at both settings
of M2 from one clock-tree database. Neither leaves an overflow, so M2 gives up
0.20 of its tracks again, as in release 1.4, and run 24's 0.15 is taken back.

=====================================  ======================  ======================
Figure at global route                 M2 0.20                 M2 0.15
=====================================  ======================  ======================
Gcell edges over capacity              0                       0
Setup slack, SS                        +45.7 ps                +47.4 ps
Hold slack, FF                         +11.4 ps                +12.0 ps
=====================================  ======================  ======================

3 Mutants
=========

The mends changed the RTL, so the sign-off command drew another set of
mutants, and 5 of the 30 in the group over all modules survived the bench:

- ptw_walker.sv:64, walker 3's status bit 1 stuck at 1 in the retire term;
- ptw_wc_pipe.sv:370, bit 19 of the lookup word stuck at 1 in the shootdown's
  page compare;
- ptw_wc_pipe.sv:127, bit 9 of the inverted fill hold stuck at 1 in the fill
  arbiter's requests;
- ptw_slice_in.sv:225, entry 3's promoted bit stuck at 1 in the count of
  promoted lookups;
- bit 1 of the state that a decided entry takes stuck at 1.

The bench gets tests for them. The design and the draw stay as they are.
