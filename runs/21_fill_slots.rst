Run 21: fill along the slots between wires
==========================================

Run 19 left the lane's own Metal2 and Metal3 at 36.47% and 34.72%, under the aim of 37%
that ``doc/plan.rst`` sets 2 points inside the kit's window. The die met the aim on every
layer at the top. This run finds where the lane's fill falls short, changes the fill
shapes and the spared wires, and rebuilds both levels.

Where the fill fell short
-------------------------

A KLayout sum over run 19's lane GDS splits Metal3 between the SRAMs and the rest::

   sram area share 32.04%
   Metal3 total 34.72% drawn 23.32% fill 11.40% | in srams 41.35% of sram area; outside srams 31.60% of outside area

Outside the SRAMs, the metal left free 0.42 um from every drawn and fill shape covered
9.41% of the die on Metal3, and 3.86% of the die was still wide enough for a fill shape of
1 um. Most of it lies in slots 1 to 2 um wide along the layer's direction (0.68% is 1.5 um
wide or more). The fill had only squares of 1 to 5 um, which the router lays on a grid in
each free area, so a slot of 1.4 um got 1 um squares every 1.42 um.

Fill shapes
-----------

Fill shapes are now rectangles with the long side along the layer's direction, lengths of
1 to 5 um in steps of 0.5 um and widths of 1 um up to the length in steps of 0.1 um, tried
from the largest area down (189 shapes, all within the rules for metal fill: width 1 to
5 um, 0.42 um apart). Run 19's routed lane was filled again in a session of its own: its
fill removed, the spared wires chosen on the extracted layout without fill as the flow
chooses them, the fill laid and timed with switching neighbours (``COUPLING=2``, as
``make crosstalk``). The density is run 19's drawn metal plus the new fill's share of the
die.

.. list-table::
   :header-rows: 1
   :widths: 46 13 13 14

   * - Fill and spared wires (paths within guard, own layer, layers next to it)
     - Metal2 (%)
     - Metal3 (%)
     - Setup with neighbours (ns)
   * - squares; 0.5 ns, 1.5 um, 0.5 um (run 19)
     - 36.47
     - 34.72
     - +0.182
   * - rectangles; 0.5 ns, 1.5 um, 0.5 um
     - 39.27
     - 37.15
     - +0.129
   * - rectangles; 0.5 ns, 1.5 um, none on the layers next to it
     - 39.69
     - 37.86
     - -0.176
   * - rectangles; 0.8 ns, 1.5 um, 0.5 um
     - 37.65
     - 35.93
     - +0.184
   * - rectangles; 0.5 ns, 1.5 um, 0.5 um, clock wires 0.5 um
     - 39.14
     - 37.10
     - +0.131
   * - rectangles; 0.5 ns, 1.0 um, 0.5 um
     - 39.59
     - 37.31
     - +0.127
   * - rectangles; 0.4 ns, 1.5 um, 0.5 um
     - 39.79
     - 37.61
     - +0.118
   * - rectangles; 0.4 ns, 1.0 um, 0.5 um
     - 39.97
     - 37.72
     - +0.114
   * - rectangles; 0.4 ns, 1.0 um, 0.3 um (taken)
     - 40.04
     - 37.82
     - +0.118

Fill on the layers next to a critical wire costs it most. With none spared there, the
estimate fell to -0.176 ns on the path from the reader's ``fill_half_free`` to the fill
writer's address. That flop (``sg13g2_sdfrbpq_1``) drives 216 um of wire, and the fill
beside and across it raised its clock-to-output time from 2.48 to 2.73 ns, while fill beside
the clock wires moved its clock 0.07 ns later. The lane now spares paths within 0.4 ns of setup by 1.0 um on
their own layer and 0.3 um on the layers next to it.

The top
-------

The first rebuild of both levels with the new fill (commit ``74cd0f8``) met the lane's
figures, but the top came out of detailed routing at -1.900 ns with switching neighbours
counted, and the repair after routing ended its rounds at -1.917 ns. The worst paths run
from ``u_merge.state_tag[3]`` to ``u_merge.out_tlp``: an ``sg13g2_a22oi_1`` at x = 2,211 um
drives 0.11 pF to a ``sg13g2_buf_1`` at x = 2,707 um, which drives 0.15 pF to the next gate
at x = 3,455 um. The same nets were in run 19's top (+0.209 ns there), so the top's result
turned on small changes of the lanes' timing views, which feed the top's synthesis and
placement. These were tried on the top alone:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Change
     - Routed (ns)
     - After fill (ns)
   * - none
     - -1.900
     - -1.958
   * - longest unbuffered wire 500 um at placement
     - -1.051
     - -1.099
   * - longest unbuffered wire 300 um at placement
     - -1.000
     - -1.158
   * - 500 um, and again after setup repair at the tree and on the global routes
     - -1.424
     - -1.467
   * - repair after routing with its extra rounds and a round for any gain
     - -1.900
     - +0.066
   * - the same, aimed 0.15 ns over the target (taken)
     - -1.900
     - +0.131

The top's trials ran the detailed routing stage alone on three threads, from the global
routes of that build. The wire length limit left the merge's select logic spread along the strip, since the
repairs after placement place new buffers on long nets again. The repair's extra rounds
give the top what its stock rounds did not: the first round took the top from -1.90 ns to
-0.30 ns. The lane keeps its stock rounds. With the extra rounds its repair stopped at
+0.044 ns before the fill, which then left it at -0.044 ns, while the stock rounds go on
to +0.249 ns.

Results
-------

Both levels were rebuilt from an empty build folder on the merged flow (commit
``dba35c8``) with ``make THREADS=8 handoff``, then ``make THREADS=8 density crosstalk``. The lane's layout up to the fill is the
same as run 19's (the repair after routing ends at +0.249 ns in both).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Lane, run 19
     - Lane, run 21
     - Top, run 19
     - Top, run 21
   * - Activ
     - 37.93
     - 37.93
     - 37.72
     - 37.72
   * - GatPoly
     - 22.51
     - 22.51
     - 23.92
     - 23.95
   * - Metal1
     - 39.01
     - 39.01
     - 39.04
     - 39.05
   * - Metal2
     - 36.47
     - 40.04
     - 40.91
     - 44.31
   * - Metal3
     - 34.72
     - 37.83
     - 38.00
     - 41.19
   * - Metal4
     - 40.99
     - 44.56
     - 44.49
     - 47.93
   * - Metal5
     - 43.44
     - 50.73
     - 44.76
     - 51.25
   * - TopMetal1
     - 47.79
     - 48.77
     - 45.67
     - 46.45
   * - TopMetal2
     - owned by the top
     - owned by the top
     - 39.75
     - 39.75

::

   PASS density tse_lane: every judged layer within its window by 2.0 points
   PASS density mancos_tse: every judged layer within its window by 2.0 points
   PASS crosstalk tse_lane func slow: setup WNS 0.118 ns, 0 endpoints missing; hold WNS 0.125 ns, 0 endpoints missing
   PASS crosstalk tse_lane scan_shift fast: setup WNS 13.353 ns, 0 endpoints missing; hold WNS 0.023 ns, 0 endpoints missing
   PASS crosstalk mancos_tse func slow: setup WNS 0.182 ns, 0 endpoints missing; hold WNS 0.261 ns, 0 endpoints missing
   PASS crosstalk mancos_tse func fast: setup WNS 2.012 ns, 0 endpoints missing; hold WNS 0.084 ns, 0 endpoints missing

The highest layer, Metal5 at 51.25%, stays under the kit's maximum of 60% with the same
margin. The sign-off of this flow is run 22.

Not checked
-----------

The trials judged the fill by the router's estimate with switching neighbours. The
sign-off times without neighbours, and whether its extraction reads the fill was not
checked. The lane's setup estimate fell from +0.182 to +0.118 ns for 3.1 points of Metal3.
