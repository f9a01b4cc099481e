Run 14: decap cells, metal fill and the density rules
=====================================================

Run 10 ran the kit's density deck on both layouts, which held no fill, and found every
layer but GatPoly under its minimum. The flow now fills both levels, and the top's
sign-off runs the density rules on the whole layout, the lanes' fill included.

Fill
----

* Decap cells go into the rows before detailed routing, where the router sees them, since
  placed after routing they break M1.b beside its pin access. One in four is taken out
  again, so that the repair after routing finds gaps for its buffers; fill cells close
  what is left. A decap cell has more Activ and Metal1 than a fill cell of its width (44%
  and 50% of its row area, against 37% and 24% for ``sg13g2_fill_8``). The lane's Activ
  rose from 34.8% to 37.1% and its Metal1 from 31.1% to 37.6%.
* After the repair, fill shapes from 1 to 5 um (10 um on the top metals) cover Metal2 to
  TopMetal1, and TopMetal2 at the top, at the spacings of the layout rules for fill. The
  lane's fill never reaches TopMetal2, which the top owns over the lanes.
* Fill beside a wire adds load that the router's model of switching neighbours reads as
  delay. Fill everywhere took the lane's estimate from +0.008 to -0.381 ns at the slow
  corner, and keeping it 1.5 um from every wire still cost 0.14 ns. The wires of the paths
  nearest their setup limit therefore keep fill away, on their own layer and the layers
  next to it, while ``density_fill`` runs: 1.5 um around the lane's paths within 1.0 ns
  of setup (6,476 nets), and 1.5 um around the top's within 0.6 ns (535 nets). The repair
  before the fill keeps 0.2% of the period in hand for the rest.
* The GDS merge moves the fill from the cell that the DEF reader puts it in into the
  level's own top cell.

Trials on the way
-----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Fill everywhere, 0.42 um from wires
     - lane estimate -0.381 ns, top -0.117 ns
   * - Wires within 1 ns spared by 2 um
     - lane -0.001 ns with TopMetal1 fill 3 um from top metal
   * - Repair keeping 0.3% of the period for fill
     - the repair also adds load near its target, and the lane ended at -0.513 ns
   * - Both levels spared by 3 um within 1 ns
     - estimates pass; top Metal3 34.25%, under 35%
   * - Both levels spared by 1.5 um within 0.6 ns
     - the top's reset path into the fill port's credit counters, a chain of 23 repair
       buffers, read -2.36 ns with neighbours counted, and the repair could not mend it
   * - Lane 3 um within 1 ns, top 1.5 um within 0.6 ns
     - top Metal3 34.66%
   * - Lane 1.5 um within 1 ns, top 1.5 um within 0.6 ns
     - estimates pass (lane +0.200, top +0.048 ns); top Metal3 36.02%

Each change to the lane's fill changes its timing views, and with them the top's tree and
repair, which is why one of these tops failed where its neighbours passed. The kit's
density deck took 14 minutes on the top's layout.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a second checkout of commit ``123c531`` (the
flow of this run; later commits change documents only), with a build folder of its own.
That checkout lies where the locked limits can't be found, so the lock check was N/A in
it; ``signoff run --only lock`` passed at both levels in the main checkout of the merged
commit, with the same limits files. ::

   SIGNOFF PASS tse_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mancos_tse: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The top's DRC ran the kit's density rules too (``ran 862 KLayout rules, density``) and
found no marker. Its density table::

   Activ      Density % = 36.54%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.13%  [Min = 15.00%]
   Metal1     Density % = 36.85%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 38.56%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 36.02%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 40.86%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 42.25%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 42.78%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 39.75%  [Min = 25.00%,  Max = 70.00%]

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Lane setup, func, slow / typical / fast (ns)
     - +0.542 / +1.131 / +1.369
     - +0.712 / +1.131 / +1.368
   * - Lane hold, func, slow / typical / fast (ns)
     - +0.340 / +0.188 / +0.106
     - +0.339 / +0.188 / +0.109
   * - Top setup, func, slow / typical / fast (ns)
     - +0.848 / +1.858 / +2.351
     - +0.790 / +1.920 / +2.401
   * - Top hold, func and scan_shift, slow / typical / fast (ns)
     - +0.395 / +0.209 / +0.089
     - +0.396 / +0.226 / +0.111
   * - Flat setup, func, slow / fast (ns)
     - +0.732 / +2.373
     - +0.734 / +2.371
   * - Flat hold, func and scan_shift, slow / fast (ns)
     - +0.356 / +0.111
     - +0.335 / +0.096
   * - Estimate with neighbours, setup, lane / top, slow (ns)
     - +0.042 / +0.179
     - +0.200 / +0.048
   * - Estimate with neighbours, hold, lane / top, fast (ns)
     - +0.023 / +0.083
     - +0.025 / +0.064
   * - Clock insertion from the clk_srch pin, slow / fast (ns)
     - 3.037 / 1.314
     - 3.036 / 1.365
   * - Skew within a domain / across ratio paths, slow (ns)
     - 0.479 / 0.282
     - 0.389 / 0.288
   * - Utilization, lane / top
     - 56.4% / 23.5%
     - 56.5% / 23.0%
   * - Placed cells, lane / top, fill and decap cells aside
     - 39,018 / 21,992
     - 39,157 / 20,719
   * - Power, workload, typical (mW)
     - 163.1
     - 163.3
   * - Static IR drop, lane / top
     - 0.073% / 0.301%
     - 0.066% / 0.303%
   * - Supply current, highest share of the bound
     - 92.5% (top, Metal1 rail)
     - 47.6% (top, Metal4 to Metal5 via)

Every project check of ``make signoff`` passed: scan shift, the four-state start and its
own test, flat timing, clock insertion and skew, utilization, supply current, the
estimate with neighbours and latency. The run took 76 minutes; the top's DRC, with the
density rules, took 52 of them.

Open after this run
-------------------

Metal3 at the top, at 36.0%, is the layer nearest its minimum, and it moves with every
change to the lanes' fill. The fill's load is in the flow's extraction and in the
router's estimate; whether the sign-off's own extraction reads the fill shapes of the
layout database was not checked.
