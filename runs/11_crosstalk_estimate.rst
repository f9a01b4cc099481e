Run 11: timing with switching neighbours
========================================

The sign-off times each level with extracted parasitics and 5% OCV, and leaves out what
switching neighbours do to a net's delay. ``make crosstalk`` times run 10's routed levels
again, at both corners and in both modes, with the router's model of coupled wires, in
which the coupling capacitance to a neighbour that switches in the same window counts
twice for late edges and speeds up early ones. With the neighbours left out
(``COUPLING=1``) the same script reads the lane at +0.733 ns setup and +0.345 ns hold,
close to the sign-off's +0.725 and +0.363 ns. The figures are the router's estimate, not a
sign-off.

Run 10's layouts
----------------

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup WNS (ns), endpoints missing
     - Hold WNS (ns), endpoints missing
   * - lane, func, slow
     - -1.607, 388
     - -0.241, 185
   * - lane, func, fast
     - +1.294, 0
     - -0.160, 136
   * - lane, scan_shift, slow
     - +11.883, 0
     - +0.242, 0
   * - lane, scan_shift, fast
     - +13.423, 0
     - -0.041, 178
   * - top, func, slow
     - -0.275, 15
     - +0.036, 0
   * - top, func, fast
     - +2.366, 0
     - -0.069, 21
   * - top, scan_shift, slow
     - +16.167, 0
     - -0.042, 4
   * - top, scan_shift, fast
     - +19.841, 0
     - -0.110, 55

In the lane, 330 of the 388 setup misses end in the decoder and 55 in the match FIFO. The
worst runs from ``u_reader.scan_half`` into the decoder's alignment table, where one
``sg13g2_a22oi_1`` drives a long net and takes 3.14 ns. Every hold miss at the slow corner,
and 127 of 136 at the fast, ends on an SRAM input, whose hold time (0.34 ns at the fast
corner) the hold buffers meet only narrowly, and which a faster early edge then misses.
The top's figures count its own wires only, since the lanes are timed by their views.

Repair with neighbours counted
------------------------------

As a first trial, in a separate checkout and build folder, the lane's flow ran with the same
model during every timing repair (after the tree, on the global routes and after detailed
routing). It routed with no rule or antenna violation, and every mode and corner then
passed with the neighbours counted:

.. list-table::
   :header-rows: 1

   * - Lane
     - Run 10
     - First trial
   * - Setup / hold WNS, func slow, neighbours counted (ns)
     - -1.607 / -0.241
     - +0.205 / +0.178
   * - Hold WNS, func fast and scan_shift fast, neighbours counted (ns)
     - -0.160, -0.041
     - +0.094, +0.040
   * - Setup / hold WNS, func slow, neighbours left out (ns)
     - +0.733 / +0.345
     - +0.498 / +0.389
   * - Placed cells, of them hold buffers
     - 38,067, 2,158
     - 41,451, 4,946
   * - Cell area, utilization as the plan defines it
     - 697,238 um2, 55.7%
     - 728,783 um2, 58.2%

At 58.2% the lane is above the floorplan's band of 55 to 57%. Most of the growth was hold
buffers: under the model, 1,314 of the 1,516 hold endpoints that the routed repair found
missed only its 0.10 ns margin, which the model's own slacks already cover.

Repair after routing only
-------------------------

A second trial counted the neighbours only in the repair after detailed routing, where the
parasitics are extracted, with a hold margin of 0.08 ns there in place of 0.10. With a
margin of 0.05 ns, four SRAM inputs were still 0.056 ns short at the slow corner.

.. list-table::
   :header-rows: 1

   * - Lane
     - Run 10
     - Second trial
   * - Setup / hold WNS, func slow, neighbours counted (ns)
     - -1.607 / -0.241
     - +0.252 / +0.042
   * - Hold WNS, func fast and scan_shift fast, neighbours counted (ns)
     - -0.160, -0.041
     - +0.073, +0.010
   * - Setup / hold WNS, func slow and fast, neighbours left out (ns)
     - +0.733 / +0.345, +1.383 / +0.110
     - +0.734 / +0.344, +1.415 / +0.102
   * - Placed cells, of them hold buffers
     - 38,067, 2,158
     - 39,003, 2,644
   * - Cell area, utilization as the plan defines it
     - 697,238 um2, 55.7%
     - 709,234 um2, 56.7%

The lane then meets timing with its neighbours counted in every mode and corner, within
the utilization band, so its outline stands. The top, rebuilt on that lane's views, routed
with three antenna violations, on the fill hop into ``fill_in_data[470]`` of lanes 1 to 3
(a cumulative Metal3 ratio of 240 against 200), where run 10 had none. The top's wires of
those nets are the same 25 um of Metal3 as in run 10, but the repair had rerouted lane 0's
``fill_out_data[470]`` inside the lane, and the lane's abstract now gives the driver's
diffusion on Metal5 instead of Metal3. The hop wire and the next lane's Metal3 input wire
then see no diode, and the top puts no antenna cell between two lanes. An antenna cell
beside each fill output inside the lane would protect the hop whatever the lane's routes
do. Its own estimate
still missed setup by 0.506 ns and hold by 0.165 ns. Counting the neighbours in the top's
routed repair too met the top's estimate, once its lane views were let to take every
neighbour of a lane pin as switching at any time, but left the same three antenna
violations. Neither trial is taken over, because both need the top's antenna fault
mended first and then a whole sign-off of both levels.

Crosstalk stays open, in ``signoff/pending``. The next steps are the lane setting of the
second trial, antenna cells at the lane's fill outputs, the top's repair under the model,
and a whole sign-off of both levels. ``make crosstalk-test`` passes the clean lane without
neighbours and fails it with 3 ns of setup uncertainty on clk_srch.
