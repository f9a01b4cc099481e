Run 13: repair with switching neighbours, the top in both modes
===============================================================

Run 12's trial missed hold at the top's sign-off by 20 ps in shift mode, on the APB
request into its synchronizer. In func mode pclk and the search clocks are unrelated, so
that crossing has no hold check, and the flow's repair, which timed only the func
constraints, never buffered it. Its fix, with run 12's changes, is now on the main line:

* The repair after detailed routing counts switching neighbours at both levels, with
  0.08 ns of hold in hand (as in run 12).
* Each lane fill output gets an antenna cell beside its pin (as in run 12).
* At the top, that repair also times the shift mode: each repair corner gets a second
  scene with the scan_shift constraints. The lane keeps func alone. With the shift
  scenes added, the lane's repair spent its rounds on 1,372 hold endpoints and left
  setup at -1.233 ns at the slow corner with neighbours counted, where func alone met it
  at +0.042 ns.

Layout
------

Both levels routed with no rule or antenna violation. The top's repair found 875 hold
endpoints in both modes and inserted 3,612 hold buffers, against 1,544 in run 12.
``make crosstalk`` now passes at both levels, in both modes, at both corners:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - lane, func, slow / fast
     - +0.042 / +1.296
     - +0.110 / +0.038
   * - lane, scan_shift, slow / fast
     - +11.768 / +13.370
     - +0.318 / +0.023
   * - top, func, slow / fast
     - +0.179 / +1.928
     - +0.312 / +0.093
   * - top, scan_shift, slow / fast
     - +16.582 / +20.021
     - +0.331 / +0.083 (was -0.057)

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit ``66a0e62``, so that the record takes the
new figures::

   SIGNOFF PASS tse_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mancos_tse: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 13
   * - Lane setup, func, slow / typical / fast (ns)
     - +0.725 / +1.118 / +1.362
     - +0.542 / +1.131 / +1.369
   * - Lane hold, func, slow / typical / fast (ns)
     - +0.363 / +0.200 / +0.115
     - +0.340 / +0.188 / +0.106
   * - Lane hold, scan_shift, fast (ns)
     - +0.114
     - +0.108
   * - Top setup, func, slow / typical / fast (ns)
     - +1.551 / +2.287 / +2.642
     - +0.848 / +1.858 / +2.351
   * - Top hold, func, slow / typical / fast (ns)
     - +0.350 / +0.188 / +0.072
     - +0.395 / +0.209 / +0.089
   * - Top hold, scan_shift, slow / typical / fast (ns)
     - +0.270 / +0.148 / +0.055
     - +0.395 / +0.209 / +0.089
   * - Flat setup, func, slow / fast (ns)
     - +0.735 / +2.589
     - +0.732 / +2.373
   * - Flat hold, func, slow / fast (ns)
     - +0.237 / +0.061
     - +0.356 / +0.111
   * - Flat hold, scan_shift, fast (ns)
     - +0.037
     - +0.111
   * - Placed cells, lane / top
     - 38,067 / 18,589
     - 39,018 / 21,992
   * - Power, workload, typical (mW)
     - 161.4
     - 163.1
   * - Supply current, highest share of the Metal1 bound
     - 56.4%
     - 92.5%

The record in ``runs/signoff.csv`` now holds these figures. The lane's setup slack at the
slow corner fell by 0.18 ns, as the repair now trades slack without neighbours for slack
with them, and the top's by 0.70 ns, for the same reason. The top's shift-mode hold at the
fast corner rose from 55 to 89 ps, and the flat scan_shift hold from 37 to 111 ps.

Every project check of ``make signoff`` passed but one: the X-propagation check's own
test stopped, because a hold delay cell now stands between ``apb_pslverr`` and its flop,
and the test followed only buffers and inverters back from the port. It now follows
delay cells too and passes on the same netlist; the check itself had passed. The supply
current check passed, with its highest share at 92.5% of the bound, on a Metal1 rail near
the top's west edge, up from 56.4%.

Open after this run
-------------------

The layouts still hold no fill, and the kit's density deck is outside the sign-off.
