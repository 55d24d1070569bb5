====
Runs
====

1 Table of runs
===============

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at the slow corner on core_clk, in ps; overflow is the
global router's; area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 9 9 9 9 8 16

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
