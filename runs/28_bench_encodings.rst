======================================================================
Run 28: the bench's port encodings against faults in the RTL's package
======================================================================

1 Scope
=======

Run 28 judged the testbench, not the design. The RTL, constraints, layout
scripts and ECO patch are those of release 1.5 (run 27, commit 443d149), and
no layout was built. The bench now takes every port encoding that it drives
and checks from its own copy in ``tb/ptw_tb_pkg.sv``, written from the
Cranefly-PTW Interface, Sections 3.1, 4, 5, 8.1, 8.2 and 9.1, and from the
Specification's tracker depth (Section 7.1) and walker count (Section 2).
Neither the bench module nor the reference model imports the RTL's package.

The run used the files of commit e133e5c in a working checkout with an empty
build folder: ``make bench-mutants``, ``make bench-mutants-bad``, ``make
bench-four-state``, ``make bench-four-state-eco1`` and the sign-off command's
lock, design, bench, mutant and coverage checks of the three configurations,
as CI runs them. The same fault list was also run, with the same runner, on
the bench of commit 357cff2, in a checkout of its own.

2 Faults in the RTL's package
=============================

``tb/pkg_mutants.txt`` holds one fault for each of the 43 port encodings that
the RTL reads from its package: the request, response and invalidation
fields, the status and scope codes, the request and reply opcodes, the
result codes, the register indices, the ID value and the number of
shootdowns held. Among them is RES_ERROR at 2'd3 in place of 2'd2. The
runner runs the bench's 12 runs on each faulty package in order until one
fails, four faults at a time.

.. code-block:: text

   bench mutants of rtl/ptw_pkg.sv: 43 mutants, 12 runs each at most
   control: every run passes on the unmutated package
   killed   res_refused: +test=acks +seed=7 +then=corner
   killed   res_error: +test=acks +seed=7 +then=corner
   killed   reg_ack_count2: +test=acks +seed=7 +then=corner
   bench mutants: 43 killed, 0 survived, 0 errors of 43
   bench mutants: PASS

The run took 83 s. test=workload killed 21 faults, test=walks with seed 2
killed 13, test=shootdown with seed 4 killed 4, test=sd_cases with its
sd_neighbours sequence killed scope_page, and test=acks killed op_sd_busy,
res_refused, res_error and reg_ack_count2. With RES_ERROR at 2'd3,
test=acks with seed 7 ends with 13 errors, the first of them:

.. code-block:: text

   ERROR test=acks,seed=7 cycle 643 time 714.460 ns: reply to unknown opcode 55: result 3, expected 2

On the bench of commit 357cff2, which imported the RTL's package, the same
43 faults gave 18 killed, 24 survived and 1 error. The survivors were three
status codes, the context scope, all nine opcodes, RES_REFUSED and RES_ERROR,
all eight register indices and the ID value. The error was scope_page: that
bench took the faulty page scope, 3, as its own, expected the shootdown to be
refused, and stopped on a null handle in the ack_broadcast sequence with no
BENCH verdict. The runner counts a run with no verdict as an error, never as
a kill.

Three encodings of the package have no fault in the list. INV_SEQ_LSB,
INV_ID_LSB and SCOPE_ALL are named by no RTL file but the package, so a
changed value changes no netlist and no output can show it. In a first pass
of the runner with them in the list, INV_SEQ_LSB at 48, INV_ID_LSB at 64 and
SCOPE_ALL at 3 each passed every run. The README lists them.

The bad input, ``tests/cases/pkg_mutant_equal_value.txt``, writes
REG_STATUS's index as 12'd7, which changes no value. ``make
bench-mutants-bad`` passes because the check fails on it, in 25 s:

.. code-block:: text

   SURVIVED reg_status_same_value: 'localparam logic [11:0] REG_STATUS      = 12'h007;' -> 'localparam logic [11:0] REG_STATUS      = 12'd7;' passes every run
   bench mutants: 0 killed, 1 survived, 0 errors of 1
   bench mutants: FAIL
   bench-mutants-bad: the check fails on the surviving fault, as it must

3 Bench and sign-off function checks
====================================

``make bench-four-state`` and ``make bench-four-state-eco1`` pass all 12 runs
of each bench. The sign-off command's function checks give the following
results, each with lock, design, bench, coverage and mutants passed
(``signoff run --only lock,design,bench,mutants,coverage``).

========================  ==================  ==================  ==================
Figure                    ptw_slice           cranefly_ptw        cranefly_ptw_eco1
========================  ==================  ==================  ==================
Bench runs passed         12 of 12            12 of 12            12 of 12
Line coverage             99.033%             99.637%             99.782%
Branch coverage           95.98%              98.403%             98.606%
Mutants, all              27 of 30            29 of 30            29 of 30
Mutants, control          16 of 20            15 of 20            15 of 20
Hit throughput, latency   3.9688, 8 cycles    3.9688, 8 cycles    3.9688, 8 cycles
========================  ==================  ==================  ==================

The partition's mutant counts and its three survivors (2, 18 and 24) are
those of runs 26 and 27, and the hit figures equal release 1.5's (run 27).
Each of the three sign-off runs reports SIGNOFF PARTIAL, since ``--only``
leaves every other check unrun; those checks were not run on this commit,
and release 1.5's verdicts stand for the unchanged design.
