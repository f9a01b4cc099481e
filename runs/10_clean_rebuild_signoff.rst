Run 10: both levels rebuilt from an empty build folder and signed off again
===========================================================================

Commit ``140b67e``, on a new machine with an empty build folder. ``make handoff``, then
``make signoff``, which builds what is missing, runs the whole sign-off of the lane and
then of the top, and then the project's own checks. Sign-off version 1.6d. The current
density check (``make current-density``) was added during the run and run on its drop
analyses afterwards.

Rebuild
-------

``make handoff`` built both levels from RTL to GDS and views in 4 minutes 37 seconds on 4
threads. Halfway through the lane's sign-off, an edit to the tool include made make
rebuild both levels from synthesis. The rebuilt netlists of both levels, the lane's fast
timing view and its slow parasitics were byte for byte equal to the copies that the first
build had left in the hand-off folder, so the flow repeats exactly and the sign-off read
the same data. ``make signoff`` took 77 minutes in all: 28 for the lane's sign-off, 47 for
the top's, most of it in the DRC deck, and 2 for the project's own checks.

Sign-off
--------

::

   SIGNOFF PASS tse_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS mancos_tse: 31 passed; not applicable: frozen, rebuilt, faults

Each run has one check more than in run 9, because ``record`` now compares the figures
with ``runs/signoff.csv`` (17 of 17 in the lane, 18 of 18 at the top, each within 2%).
Every figure below that run 9 also gave is the same, within one unit of its last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top (lanes by their views)
   * - Setup slack func, slow / typical / fast (ns)
     - 0.725 / 1.118 / 1.362
     - 1.551 / 2.287 / 2.642
   * - Hold slack func, slow / typical / fast (ns)
     - 0.363 / 0.200 / 0.115
     - 0.350 / 0.188 / 0.072
   * - Setup slack scan_shift, slow / typical / fast (ns)
     - 12.892 / 13.689 / 14.110
     - 17.253 / 19.418 / 20.651
   * - Hold slack scan_shift, slow / typical / fast (ns)
     - 0.362 / 0.198 / 0.114
     - 0.270 / 0.148 / 0.055
   * - Clock latency / skew / port skew (ns)
     - 1.644 / 0.143 / 0.074
     - 2.856 / 0.271 / 0.144
   * - Cells at synthesis; placed
     - 28,592; 38,067
     - 11,414; 18,589
   * - Power on the workload
     - 37.3 mW
     - 161.4 mW, lanes included
   * - Static IR drop (limit)
     - 0.067% (2%)
     - 0.289% (1%)
   * - Line / branch coverage
     - 99.8% / 99.6%
     - 99.9% / 99.2%
   * - Mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 28 of 30 / 19 of 20
   * - DRC deck, LVS
     - clean, clean
     - clean (46 minutes), clean

The survivors are those of run 9: lane 28 and control 92, 97 and 104, top 0, 25 and
control 99. The top's thinnest hold, 55 ps in shift mode at the fast corner, is from
``u_cfg_bus.ack`` to the first stage of its synchronizer in the APB domain. Both ends run
on scan_clk in shift mode, from the two clock roots.

Own checks
----------

The scan shift simulation passed every chain (lane 4 of 4, top 20 of 20) and the
four-state start of the top left no control output unknown. Flat timing, clock insertion
and skew, utilization (lane 55.7%, top 21.6%) and latency (12 clk_srch edges at worst)
repeated run 9's figures. The flat hold margins of 61 ps (func) and 37 ps (shift) at the
fast corner are on the ``fill_ready`` outputs, against the output budget's minimum delay
of 0. Between registers, the thinnest flat hold at that corner is 0.13 ns in func (inside
lane 0's fill writer) and 0.31 ns in shift (lane 0 to the merge). The fill hop across each
lane boundary has 0.40 ns or more.

Current density of the supply grids on the workload, from the sign-off's drop analysis,
with each wire taken at its layer's minimum width and each via as one cut:

.. list-table::
   :header-rows: 1

   * - Level
     - Highest share of the limit
     - Where
   * - lane
     - 25.5% (0.041 mA against 0.16 mA)
     - VSS, Metal1 rail
   * - top
     - 56.4% (0.090 mA against 0.16 mA)
     - VDD, Metal1 rail at the west end of the strip
   * - top
     - 42.2% (0.169 mA against 0.4 mA)
     - VDD, via stack from Metal1 to Metal5 at the same place

The rails are 0.44 um wide, so the worst rail carries about a fifth of its real limit.

Release bars
------------

``signoff run --release`` on each level afterwards, one at a time, each with its own
``--out``::

   SIGNOFF PASS tse_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS mancos_tse: 31 passed; not applicable: frozen, rebuilt, faults

At a release of over 10,000 cells the sign-off leaves the kit's extra DRC rules out, which
the whole runs above include. Its DRC then took 10 minutes on the lane.

Density
-------

The sign-off leaves the kit's density rules out, because they hold only after fill, and the
GDS holds no fill. ``make density`` runs the kit's density deck on each level's GDS:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule (%)
     - Lane (%)
     - Top, lanes included (%)
   * - Activ
     - 35 to 55
     - 34.82
     - 33.50
   * - GatPoly
     - 15 or more
     - 21.81
     - 22.94
   * - Metal1
     - 35 to 60
     - 31.09
     - 28.29
   * - Metal2
     - 35 to 60
     - 18.71
     - 15.54
   * - Metal3
     - 35 to 60
     - 23.12
     - 20.14
   * - Metal4
     - 35 to 60
     - 23.83
     - 19.51
   * - Metal5
     - 35 to 60
     - 21.70
     - 19.08
   * - TopMetal1
     - 25 to 70
     - 17.17
     - 15.21
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 24.96

The deck also fails its windowed rules on Metal1 (top only) to Metal5. It took 6 minutes
on the lane and 25 on the top.

Every layer is under its minimum and none over its maximum, so fill only has to add. This
stays open, in ``signoff/pending``.

Size
----

The placed lane holds 38,067 cells, of which 25,951 come from the synthesized netlist and
the rest from layout: 6,641 buffers and inverters that placement and its repairs add for
the Liberty fanout limit of 8 and for slew (1,111 of them in the scan enable tree, 778
behind tie cells), 2,158 hold buffers, 1,179 clock buffers, 829 tie cells and 643 output
buffers. All levels together hold 117,259 logic cells by the sign-off's count, and about
170,850 placed cells. The requirements estimate about 79,000. This stays open.

Hand-off
--------

``make handoff`` now also writes each mode's constraints as applied to the routed level,
with the reference pin of each port budget named, and the assertion results of the bench
(14 named assertions, 11 of 11 runs passed). ``doc/integration.rst`` gives the chip team
the outline, pins, clocks, budgets, scan chains and power figures.
