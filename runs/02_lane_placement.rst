Run 2: lane placed
==================

Commit ``1dc7255``, ``make tse_lane-place``. PREDICATES = 6, storage clock gates in. Slow
corner (1.08 V, 125 C), scan flops swapped in, ideal clocks, 5% OCV derate, 3% setup
uncertainty, parasitics estimated from placement.

Synthesis gave 28,630 cells (4 of them SRAMs), 6,416 registers and 514,900 um2 of
standard cells. The floorplan was sized from an earlier netlist of about 30,000 cells
(1,150.08 x 1,610.28 um core), so placement measured 50.4% utilization as the plan defines
it, against the 56% target for the final database. The scan stitch made four chains of
2,069, 2,069, 2,067 and 519 flops (three on clk_srch, one on clk_fill).

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - clk_srch
     - +0.291
     - 0
     - -0.204
   * - clk_fill
     - +1.158
     - 0
     - +0.046

The hold miss on clk_srch is with ideal clocks, before the clock tree and hold repair, and
sits on paths into the SRAM inputs and the read registers. The latest setup paths run
through the decoder's alignment loop (``u_decoder.position`` to ``u_decoder.word_ready``),
which the plan expects.

The floorplan check passed (24 of 24 items) and the equivalence check proved the placed
lane netlist equal to the RTL. Not run: the clock tree, routing, and any figure at the
fast corner.
