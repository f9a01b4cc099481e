Run 6: lane routed, first whole sign-off
========================================

Commit ``7c94788`` (flow stages) on the RTL of ``0fc8bb6`` without its bench change.
``make tse_lane-finish tse_lane-views``, then ``signoff run signoff/tse_lane.toml`` (about
26 minutes).

The lane went from synthesis to GDS and views in about two minutes: clock tree 20 s,
global route 12 s, detailed route 49 s, finish and GDS merge about 12 s, views 4 to 5 s a
corner. The tree builder reported clk_srch at 1.224 to 1.449 ns over 5,901 sinks and
clk_fill at 1.051 to 1.062 ns over 519 sinks; clk_fill then got three buffers so that its
mean arrival (1.422 ns) meets clk_srch's (1.399 ns), because the top drives both ports at
one instant. Global route had no overflow, though 1,826 gcell edges were above the
adjusted capacity with free tracks left, most of them at the east end of channel B where
read data, write data and the clock meet (design review row S5). Detailed route left no
violation and no antenna fault.

Sign-off figures of the whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - 0.502 / 1.165 / 1.393
   * - Hold slack, func, slow / typical / fast (ns)
     - 0.260 / 0.127 / 0.061
   * - Setup / hold slack, scan_shift, worst (ns)
     - 12.90 / 0.060
   * - Clock arrival clk_srch / clk_fill, slow (ns)
     - 1.469 / 1.476
   * - Line / branch coverage
     - 99.8% / 99.6%
   * - Cell area, utilization as the plan defines it
     - 694,859 um2, 55.5%
   * - Power on the workload
     - 37.1 mW
   * - Static IR drop
     - 0.038% (0.46 mV)
   * - Router violations, DRC deck
     - 0, clean
   * - LVS
     - clean

Every check passed on its own figures but three: mutants (25 of 30, since answered by new
tests, 30 of 30), gatesim (runs from an all-ones start tripped a result FIFO assertion at
the first clock edge, before reset acted; the bench now asserts reset with an edge before
the first clock) and electrical (one repair buffer drove 313.1 fF against 300 fF; the
flow now repairs with a 15% slew and load margin on the extracted wires). The other checks
printed FAIL only because their pending rows had become stale, and those rows are gone.
The record check needs a run with ``--record``.

Rerun after the fixes
---------------------

With the bench's reset edge, the new mutant tests and the flow's repair margin, and with
the fill pins spread over the north region (run 5), the lane was rebuilt and run again
whole with ``--record`` (flow of commit ``7f26dad``, bench of ``0fc8bb6``)::

   SIGNOFF PASS tse_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (ns)
     - 0.606
   * - Hold slack, worst (ns)
     - 0.114
   * - Clock latency / skew / port skew (ns)
     - 1.585 / 0.127 / 0.067
   * - Clock slew at the typical corner (ps)
     - 54.0
   * - Mutants caught, all / control
     - 30 of 30 / 17 of 20
   * - Line / branch coverage
     - 99.8% / 99.6%
   * - Static IR drop
     - 0.055%
   * - Power on the workload
     - 37.1 mW

``runs/signoff.csv`` holds the recorded figures.
