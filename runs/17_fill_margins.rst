Run 17: density margins for the fill
=====================================

Run 14 met every density limit of the kit at the top, but Metal3 stood 1.0 point over its
35% minimum, and one trial top of that run fell under it after a change to the lanes' fill.
This run aims every layer 2 points inside its window. The trials ran on run 14's sources
with one change each, at both levels from the floorplan to the finished layout, and the
kit's density deck or a KLayout sum of each layer's area over the die measured them. The
top's density below comes from its sign-off DRC (``signoff run --only drc``) on the trial
layouts, which runs the kit's density rules. The
estimate with switching neighbours (``make crosstalk``) judged the timing cost.

Where the density is short
--------------------------

The lane's layout alone, from run 14, by the kit's deck::

   Activ      Density % = 37.14%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 37.55%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 33.41%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 32.26%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 36.31%  [Min = 35.00%,  Max = 60.00%]

The lanes cover 80% of the die, so their Metal2 and Metal3 pull the top's down. In the lane's
logic, Metal3 wires cover 23% of the area and fill another 9%. The space that a fill shape
of 1 um can reach, 0.42 um from every wire, is 23% of the lane, and the fill reached about
half of it. Sparing the critical paths' wires cost 3.4 points of Metal3: with no wire spared
the fill gave 12.3% instead of 8.9%, so the lane can't pass 35.6% on Metal3 with the
router's fill. Activ and Metal1 come only from the rows, where run 14 took one decap cell
in four out again before routing and closed those gaps with fill cells.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Change to run 14's flow
     - Result
   * - Density fill repeated at six grid offsets
     - lane Metal3 fill +0.06 points
   * - Own fill by KLayout's ``fill_region`` in the gaps between wires
     - Metal3 fill 1.0 to 4.8%, against 8.9% from the router's fill; not taken further
   * - One decap cell in eight taken out before routing, not one in four
     - the repair after routing stopped at round 3 (-0.282 ns); estimate -0.307 ns with 143
       endpoints missing
   * - Metal3 supply straps, 2 um at a 60.48 um pitch, joined to TopMetal1
     - placed over a row's rails, their stacks cut the rails' own vias (PDN-0179); at mid-row,
       Metal3 36.1% and Metal2 35.5%, but the repair after routing stopped at -1.108 ns
   * - Lane spares paths within 0.7 ns, 0.5 um on the layers next to a wire
     - Metal2 35.7%, Metal3 34.1%, estimate +0.187 ns
   * - Lane spares paths within 0.5 ns, 0.5 um on the layers next to a wire
     - Metal2 36.5%, Metal3 34.7%, Metal4 41.0%, estimate +0.182 ns
   * - Then decap cells after routing, wherever no routed Metal1 comes within 0.5 um
     - 6,653 decap cells placed and 3,199 left out in the lane, 22,404 and 2,062 at the top;
       lane Activ 37.9%, Metal1 39.0%; the lane's sign-off DRC passes

The last two rows are the flow that landed (commit ``1d42048``). The decap cells after
routing stay clear of the router's Metal1 because the router's checker can't see their
inner metal, which broke M1.b when they were placed beside it in an earlier trial. Without
the 0.5 um test, 9,852 went into the lane. The top keeps its spare of 1.5 um on every layer.

Results
-------

Density by the kit's deck, before (run 14) and after (this run's trial layouts):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Layer
     - Window (%)
     - Lane, run 14
     - Lane, run 17
     - Top, run 14
     - Top, run 17
   * - Activ
     - 35 to 55
     - 37.14
     - 37.93
     - 36.54
     - 37.72
   * - GatPoly
     - from 15
     - 21.97
     - 22.51
     - 23.13
     - 23.92
   * - Metal1
     - 35 to 60
     - 37.55
     - 39.01
     - 36.85
     - 39.04
   * - Metal2
     - 35 to 60
     - 33.41
     - 36.47
     - 38.56
     - 40.91
   * - Metal3
     - 35 to 60
     - 32.26
     - 34.72
     - 36.02
     - 38.00
   * - Metal4
     - 35 to 60
     - 36.31
     - 40.99
     - 40.86
     - 44.49
   * - Metal5
     - 35 to 60
     - 40.27
     - 43.44
     - 42.25
     - 44.76
   * - TopMetal1
     - 25 to 70
     - 44.17
     - 47.79
     - 42.78
     - 45.67
   * - TopMetal2
     - 25 to 70
     - owned by the top
     - owned by the top
     - 39.75
     - 39.75

The estimate with neighbours on the trial layouts::

   PASS crosstalk tse_lane func slow: setup WNS 0.182 ns, 0 endpoints missing; hold WNS 0.117 ns, 0 endpoints missing
   PASS crosstalk tse_lane scan_shift fast: setup WNS 13.360 ns, 0 endpoints missing; hold WNS 0.025 ns, 0 endpoints missing
   PASS crosstalk mancos_tse func slow: setup WNS 0.131 ns, 0 endpoints missing; hold WNS 0.314 ns, 0 endpoints missing
   PASS crosstalk mancos_tse scan_shift fast: setup WNS 20.096 ns, 0 endpoints missing; hold WNS 0.056 ns, 0 endpoints missing

Open
----

Every layer of the die meets the aim at the top. The lane's Metal2 and Metal3 do not, and
``make density`` fails on them, which ``signoff/pending`` lists. Reaching them needs either
a fill that follows the gaps between wires, or supply straps on Metal3 that the lane's
routing can afford. The KLayout fill was a short trial and may have been used wrongly, so
it is not evidence that such a fill can't be written.
