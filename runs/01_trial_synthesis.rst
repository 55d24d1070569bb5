=======================================
Run 01: trial synthesis of both levels
=======================================

1 Purpose
=========

The first synthesis of each level counts cells, sets WALKERS within the
allowed range of 6 to 12, and gives the top level's own count against the
plan's estimate of 15,000 cells.

2 Results
=========

Both levels were synthesized on the LVT slow-corner Liberty with the SRAM
views last. The slice was run at two walker counts; the top was run with the
slice as a black box. The counts are given in the following table.

=====================  ========  =========  ===================================
Netlist                Cells     Registers  Remark
=====================  ========  =========  ===================================
ptw_slice, 8 walkers   9,829     2,887      about 635 cells a walker
ptw_slice, 12 walkers  12,367    3,417      nearest the plan's 24,000
cranefly_ptw           49,503    24,047     15,624 registers in the request pools
=====================  ========  =========  ===================================

3 Decisions
===========

WALKERS was set to 12, the value nearest the partition estimate. The
partition stays at about half the plan's 24,000 cells, and no logic was added
to reach that size.

The top level is three times its estimate. The request pools of 56 requests a
port, which the cycle model needs for 3.95 translations a cycle, hold most of
its registers. The top's worst path ran from the port register through the
pool allocation (free list to list tail), -439 ps with ideal clocks, so the
pools were reworked in run 02.

4 Not checked
=============

These netlists had no scan and no register keep policy, and the slack figures
are the synthesis tool's own estimate.
