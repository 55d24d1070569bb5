=================================================
Run 26: sign-off of the mends on the held outline
=================================================

1 Verdicts
==========

Run 26 judged commit 47ac492, which holds the two RTL mends of run 24, the
partition's freeze outline of run 25 and the testbench's four new sequences.
It ran from a clean checkout of that commit, with the layouts that make had
built at four threads from the same layout inputs in another checkout
(commit e9abb62 for both levels and ECO 1; the later commits change only the
testbench, the ECO's patch and its list of removed cells). ECO 1's patched
copy was made again from the commit's patch. The sign-off command then ran
with ``--record`` on the partition from 13:47 to 14:02, on the ECO top from
14:02 and on the base top from 14:22, the two tops side by side, and the own
checks that read no top's run beside them from 14:10.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cranefly_ptw_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   cranefly_ptw: Killed (after 21 checks had passed and routing had ended in an error)

The partition and the ECO top, which a release hands off, pass every check,
the ECO top's frozen, goals and levels checks among them. The base top's run
did not end with a verdict. With both tops' runs and the own checks on the
machine, memory ran out twice: the router's checker of the base top's
routing check was ended first, which the check reported as an error, and at
16:49 the system ended the base top's sign-off process itself. Its run was
given the lower priority on purpose, so that the ECO top's run would survive.
Before it ended, 21 of its checks had passed, among them bench, mutants,
equiv, rtl, gatesim, lvs, drc, parasitics, slack and power, on the layout
that the ECO top's frozen check compared against. Its ir, sdc,
constrained, exceptions, clocks, levels and goals checks did not report.

.. code-block:: text

   ERROR routing      5 of 6 items passed, 2721 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 226 STEP 2428 ;
   Out of memory: Killed process 8536 (python3) ... oom_score_adj:500

Because the layouts were not built in the run's own checkout from an empty
build folder, and the two tops' runs shared the machine, run 26 is not a
release run. ``runs/signoff.csv`` keeps release 1.4's figures, and the
figures of run 26 are those of this record.

2 Figures
=========

The following table compares run 26 with release 1.4's release run.

=============================================  ======================  ======================
Figure                                         Run 23, release 1.4     Run 26
=============================================  ======================  ======================
Partition setup and hold slack                 +74.4, +12.9 ps         +73.6, +13.5 ps
Partition cells synthesized and placed         11,419, 13,280          11,590, 13,587
Partition die area                             15,580.3 um2            15,580.3 um2
Partition wire length and vias                 143,686 um              148,107 um, 172,846
Partition power in the workload                24.614 mW               24.566 mW
Partition IR drop, VDD and VSS                 0.19%, 0.22%            0.19%, 0.20%
Partition mutants, all and control             passed                  27 of 30, 16 of 20
ECO top setup and hold slack                   +48.0, +11.3 ps         +53.6, +11.3 ps
ECO top cells added, removed, nets rerouted    586, 203, 1,525         638, 201, 1,541
ECO top placed cells and cell area             62,933, 11,983 um2      65,190, 12,144 um2
ECO top wire length and vias                   840,848 um, 749,968     842,419 um, 750,602
ECO top power in the workload                  121.910 mW              121.622 mW
ECO top IR drop, VDD and VSS                   0.81%, 0.90%            0.81%, 0.90%
ECO top mutants, all and control               passed                  29 of 30, 15 of 20
Hit throughput and latency, workload run       3.9688, 8 cycles        3.9688, 8 cycles
=============================================  ======================  ======================

The ECO top's layout picture is ``pictures/run26_cranefly_ptw_eco1_final.png``.
The partition's worst setup path runs between two entry state registers of
the input stage (run 27's worst-path record on the same layout). The ECO top's
setup slack is 5.6 ps above release 1.4's, whose worst path ran through the
finish stage's port buffer. On the main line's top no port needed one.

3 Own checks
============

The own checks that read no top's sign-off run ran in the run's checkout from
14:10 to 15:04, and gave the following lines.

.. code-block:: text

   pass scan-shift, reset-x, measure-level-slice, measure-level-top
   FAIL measure-wire-rc          wire_rc ptw_slice: FAIL mean absolute error 21.6 % over 2000 nets, limit 10 %
   pass scan-shift-eco1, reset-x-eco1, measure-level-eco1
   pass equiv-eco1               eqcheck cranefly_ptw: EQUIVALENT (exit 0) after 36 s
   pass check-floorplan-bad, gate-bad, reset-x-bad, scan-shift-bad, measure-bad, eco1-cone-bad
   FAIL equiv-eco1-bad           outside the cone NOT-EQUIVALENT after 138 and 173 s; inside it INCONCLUSIVE after 900 s, twice
   FAIL eco1-bench-bad           the simulator's compiler ended by the system for want of memory

The two failures of wire RC and of the in-cone wrong netlists are release
1.4's, and stand in ``signoff/pending``. ``eco1-bench-bad`` failed only
because its builds were ended for want of memory. Made again alone from
15:28, it passed in 962 s, with both mutants of the ECO's bench failing as
they must. The partition uses 4.4% SLVT cells and the ECO top's own cells
4.1%.

4 Not run
=========

``make measure-flat-timing-eco1``, made after the ECO top's run, passed with
no negative slack in either mode: +56.5 ps setup and +29.2 ps hold at the slow
corner, +11.5 ps hold at the fast one (release 1.4: +51.0 and +11.6 ps).

The base top's verdict, its remaining checks, the other own checks that read
the tops' runs (the base top's flat timing, the stage margins and the bad
inputs of the power and drop maps), the run's records (worst paths, maps, clocks,
clock wire, register read and hold buffers), and the hand-off views with
their checks were not run on this design. A release run, ``make signoff``
from a clean checkout with an empty build folder, one top after the other,
is what remains.
