Run 5: top routed through a fill column
=======================================

Flow of commit ``7c94788`` with the changes below, ``make mancos_tse-finish
mancos_tse-views`` after the lane was rebuilt with its new fill pins.

Cause
-----

The first global route of the top stopped with overflow on the west edge. Each fill bit
ran from its pin on the west edge up to the fill port's registers in the strip above the
lanes and back down to lane 0's fill_in pin, all inside the 24 um west margin. Lane 0's
516 fill_in pins were packed into 291 um of its west edge (0.76 to 0.94 of its height).
The router reported::

   [WARNING GRT-1285] 1032 nets must cross the edge of the area from (0.0, 0.0) to
   (28.8, 1612.8) um, but at these settings the router counts 71 tracks across it
   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to
   3553% near (28.8, 1584.0) um

Fix
---

The fill path now follows the data flow. The lane spreads fill_in on its west edge and
fill_out on its east edge over 0.58 to 0.98 of its height, the whole north region above
the SRAM column, so the bus has 646 um of edge instead of 291 um. The top holds the fill
port in a column 120 um wide between the die's west edge and lane 0. Each fill pin of the
top sits level with the lane 0 pin that it feeds, so every bit runs straight from west to
east through its register. fill_valid, fill_lane and fill_last are the highest of those
pins, with fill_ready and phase_fill just above them. The die grew to 4,845.12 um and stays
at 2.5:1 with a strip 313.74 um tall. The plan's section "Floorplan and power" derives the
sizes.

A region holds the fill port's cells in the column. Two faults of that region showed at
global route and were mended before detailed routing:

* The legalizer keeps every cell that is not a member out of a region. The antenna cells,
  clock leaf buffers and repair buffers that later steps added beside the fill port's
  registers were pushed out, 273 antenna cells below the region alone, and 629 gcell edges
  were over capacity by 2,295 tracks, all in the column. A cell within 10 um of a region
  now joins it when every cell that it drives, or the driver of its net, is in the region.
* With the region reaching the core's top, a later placement spread the registers up to
  590 um above their pins (654 gcell edges over by 3,445 tracks). The region now ends 50 um
  above the highest lane pin, where the credit counters and ready registers sit.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - After
   * - Die (um)
     - 4,739.52 x 1,897.56
     - 4,845.12 x 1,939.14
   * - Lane 0 fill pins
     - 291 um (0.76 to 0.94)
     - 646 um (0.58 to 0.98)
   * - Fill port
     - west 12% of the strip
     - 120 um column level with the pins
   * - Gcell edges over the adjusted capacity
     - 12,356
     - 8
   * - Tracks over the adjusted capacity, in all
     - 53,824
     - 8
   * - Gcell edges over 100%, 150% and 300% in the map
     - 9,012, 7,500, 2,038
     - 8, 0, 0
   * - Stage reached
     - global route, stopped
     - GDS and views

After the change global route reports::

   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.

.. image:: ../doc/images/mancos_tse_congestion.png
   :width: 900

The eight remaining edges lie in the lower part of the strip, above lanes 1 and 2, and none
is in the fill column. Detailed routing left no rule violation and no antenna fault.

Other misses on the way to GDS
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Miss
     - Before
     - After
     - Fix
   * - Lanes' clk_fill pins apart (the stage stops over 0.1 ns)
     - 0.109 ns
     - 0.053 ns, 0.091 ns routed
     - the earliest pin gets the buffer size that brings the pins closest
   * - Clock root cells
     - fill gate 2.2 mm from the clk_srch pin after repair
     - beside their pins
     - gathered and then fixed
   * - Mean clk_srch arrival at the top's registers, slow
     - 3.57 ns
     - 2.53 ns
     - the fixed root
   * - Hold in mode scan_shift, slow (flat)
     - -2.854 ns, 306 endpoints
     - met
     - pclk tree delayed after its root mux by 20 buffers to meet clk_srch, scan_clk pin
       beside both root muxes
   * - Ports without a buffer
     - 46
     - 0
     - inputs buffered too, the resets by name
   * - Load on lane 3's fill_credit, slow
     - 540.8 fF (limit 300)
     - met
     - only cells near a region join it

In mode scan_shift both root muxes pass scan_clk, so the pclk registers, which sit on a
short tree of their own, shifted about 2.9 ns ahead of the clk_srch registers that they
exchange data with. A repair buffer on scan_clk's way to the clk_srch mux alone widened the
gap. pclk is asynchronous in mode func, so delaying its tree costs nothing there.

Scan input of the pclk chain
----------------------------

The path from scan_in[19] into the first flop of the pclk chain was timed on clk_srch in
mode func and bounded by the 8.333 ns between clk_srch and pclk, after a port delay of
4.167 ns from clk_srch's mean arrival. It missed by 0.342 ns while that arrival was about
3.5 ns and met the bound once the fixed root brought it to 2.5 ns. The constraints now time
that chain's ports on pclk, so the margin no longer rests on the clock tree.

Not checked here
----------------

This record ends at the routed layout, its views, the flat timing and the clock tree
measurements. The whole sign-off of this layout is run 8.
