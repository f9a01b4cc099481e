Run 7: flat timing, clock tree and utilization of the routed design
===================================================================

Commit ``7f26dad``, the routed lane and top of runs 5 and 6. ``make flat-timing clock-tree
utilization``: the top's netlist with each lane's netlist and parasitics on its instance
path, one corner per session, clocks propagated.

Flat timing, worst over all endpoints (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Checks passed
   * - func, slow
     - +0.668
     - +0.280
     - 26 of 26
   * - func, fast
     - +2.552
     - +0.080
     - 26 of 26
   * - scan_shift, slow
     - +18.387
     - +0.136
     - 20 of 20
   * - scan_shift, fast
     - +20.974
     - +0.006
     - 20 of 20

The checks include the fill port into lane 0, the fill hop across every lane boundary and
each lane's words into the merge. The scan_shift hold margin at the fast corner is 6 ps.

Clock tree from the clk_srch pin, flat, against the plan's limits (5.1 ns insertion, 0.8 ns
skew within a domain, 0.6 ns across ratio paths):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion clk_srch / clk_fill / clk_seq (ns)
     - Skew clk_srch / clk_fill / clk_seq (ns)
     - Worst ratio skew (ns)
   * - slow
     - 2.906 / 2.800 / 2.766
     - 0.295 / 0.274 / 0.176
     - 0.245
   * - fast
     - 1.345 / 1.203 / 1.177
     - 0.209 / 0.107 / 0.072
     - 0.134

Utilization as the plan defines it: lane 55.5% (target 56%), top 21.7% of the core less
the lanes (no target). Each script failed on its planted faults in ``make measure-test``.
