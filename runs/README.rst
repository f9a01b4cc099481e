Runs
====

One row for each run that decided something; the record of each is beside this file.
Slacks are setup WNS and TNS and hold WNS of clk_srch at the slow corner, in ns.

.. list-table::
   :header-rows: 1
   :widths: 6 18 14 10 8 8 8 8 20

   * - Run
     - Level and change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 1
     - both, first synthesis, clock gates, PREDICATES
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 28,630 cells
   * - 2
     - lane
     - placement
     - +0.291
     - 0
     - -0.204 (ideal clocks)
     - not run
     - not run
     - 50.4% utilization
   * - 3
     - top, merge order stage
     - placement
     - +0.209 (was -0.461)
     - 0
     - +0.35 (ideal clocks)
     - not run
     - not run
     - 26.4% utilization
