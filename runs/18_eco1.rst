==========================================================
Run 18: ECO 1 on the released top, release run not complete
==========================================================

1 Trial of the stage (run 18a)
==============================

The ECO stage was first run on a copy of the release 1.2 build of run 17
(commits 2203cbc to 211eea4). Its first routed result was judged against the
plan before any sign-off, and three findings changed the stage.

- The first legalization lifted the filler cells in a window around each new
  cell: 4,641 fillers went, and 130 new cells still moved up to 8.2 um, since
  the windows of clustered cells did not free enough sites. The stage now
  lifts every filler, legalizes the new cells with every start cell locked and
  puts back each filler that no new cell covers. 2,024 fillers stay removed.
- The first routed result broke the 320 ps slew limit on 191 pins. The
  resynthesized netlist had sized the inverters that fan the shootdown count
  and the register index out to the 36 port bits for its own wire estimate
  (INVx1 and INVx2 at up to 420 ps). The stage now gives such inverters the x4
  drive and buffers the new loads of heavily loaded nets, and no pin breaks the
  limit.
- A repair of design rules over the whole database, tried for the slews,
  buffered five nets of the released design that the ECO does not touch and
  removed their detailed wires. It was dropped for the two rules above.

The stage's figures, the same in run 18a and in the release run, are given in
the following table against the plan of the Cranefly-PTW Flow Library,
Section 4.2.

===========================  ==============  ===============================
Figure                       Plan            Run 18 (ECO stage and trial)
===========================  ==============  ===============================
Cone cells                   603             603
Cells added                  at most 640     614 (603 and 11 buffers)
Cells removed                209             209, as listed for the frozen check
Cells resized, moved         0               0 and 0
Nets rerouted                at most 2,000   1,182 by the stage, 1,789 in all
Filler cells removed         not planned     2,024 (not counted by the check)
Routing violations           0               0
Register read setup, SS      +200 ps         +202.0 ps (layout tool, stage log)
Register read hold, FF       +40 ps          +43.4 ps (layout tool, stage log)
Worst setup and hold         unchanged       +67.5 ps SS and +12.1 ps FF
===========================  ==============  ===============================

The counts of added, removed, resized and moved cells and of rerouted nets
are the sign-off command's frozen figures of the trial's partial run (``--only
lock,frozen,equiv,rtl,structure,slack,electrical,goals``), which passed every
check it ran but goals, whose locked figures such a run does not measure.
The worst slacks are that run's. The hold-fix buffers stay at 1,203. The
stage took 45 s at eight threads, and the chain from the patch to the GDS
1 minute 53 s at four.

eqcheck proved the ECO's final netlist equal to the patched RTL in about a
minute and a half (``make equiv-eco1``), once the job named both resets:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0, scan_mode=0; the run starts from a reset

Scan shift through every chain of the ECO top, the reset X check of the
patched RTL, the SLVT share (5.2% of the top's own cells, 3.1% with the
partitions) and the flat timing with the four partition netlists on
OpenROAD's timer (setup +66.4 ps, hold +12.0 ps) passed on the trial's
layout. The netlist with one new NAND turned into an AND
(``make equiv-eco1-bad``) got no proof within 31 minutes, since the
difference lies behind the reset sweeps. It was stopped to free memory for
the release run and was not run to its budget.

2 Release run
=============

``make signoff SIGNOFF_FLAGS=--record`` was started at 22:08 from a clean
checkout of commit 211eea4 beside the locked limits, with an empty build
folder behind a new link, at four layout threads. The partition and both tops
were built, the ECO stage gave the figures of run 18a, and its list of
removed cells equalled the committed one. The verdicts are these.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
   SIGNOFF PASS cranefly_ptw: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record

``runs/signoff.csv`` came out unchanged: both levels' figures equal run 17's.

The ECO top's sign-off did not start with the run. Its rule named the ECO's
folder through a variable that a later make include sets, so its
prerequisite read ``/6_final.gds`` and make stopped (fixed in 00c145b). It was
started by hand in the same build at 22:21, from 00c145b, whose other
changes since 211eea4 touch no input of the run, beside the released top's
run. After 21 minutes the two runs held all 47 GB of the machine (46 GB used
at 22:42), and the system ended the ECO's run. Its checks that had finished
all passed:

.. code-block:: text

   PASS  lock, size, structure, bench, design, equiv, rtl, coverage
   PASS  frozen       7 of 7 items passed, 679 s
         note: placement: frozen.except allows 209 changes
   PASS  gatesim, crossings, mutants (29 of 30 caught, control 15 of 20)
   Killed

Because make had stopped, the own checks, the records and the hand-off
checks of the release run were not run. ``make signoff`` now runs the two
tops one after the other (776d733). The ECO top has no whole sign-off run,
so release 1.3 is not made: the released design stays release 1.2, and ECO 1
stands as a stage and a configuration with the partial results above.

3 Not run
=========

- The ECO top's whole sign-off: placement, macros, grid, routing, power, ir,
  drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions, levels, goals and record.
- The own checks and records of run 18, the worst-path tables of the ECO
  top, ``make measure-read-path`` on sign-off's parasitics, and the hand-off
  views and checks from the ECO database. The hand-off run was stopped at the
  top's port slack comparison to free memory.
- The before-and-after table of run 17's top against the ECO top on a
  signed-off ECO run. The stage's figures above stand in for it.
