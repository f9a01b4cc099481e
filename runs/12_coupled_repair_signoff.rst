Run 12: repair with switching neighbours counted, whole sign-off (not taken over)
=================================================================================

A trial of the fix that run 11 points to, in a separate checkout and build folder, on a
branch that did not land. Its changes, against commit ``aba8388``:

* In the repair after detailed routing of each level (``tool_hook after_route``), the
  router's timing counts coupled wires by its full model (a coupling factor of 2, as the
  crosstalk estimate uses), with a hold margin of 0.08 ns there in place of 0.10.
* In the lane's global-route stage, an antenna cell beside each ``fill_out_*`` pin, as the
  top already has beside each lane input that it drives.
* The router's two messages that the top's lane views cannot show which lane pins switch
  together pass in every layout stage, as they already do in the hand-off constraints
  step (``tools/tools.mk``).

Then ``make signoff``.

Layout
------

Both levels routed with no rule or antenna violation. The lane measured 56.4% utilization
(band 55 to 57%) and 39,018 placed cells, 951 more than in run 10. ``make crosstalk``
passed every mode and corner of the lane and the top's func mode:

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
     - +0.215 / +2.275
     - +0.291 / +0.040
   * - top, scan_shift, slow / fast
     - +15.608 / +19.467
     - +0.115 / -0.057 (145 endpoints)

Sign-off
--------

::

   SIGNOFF FAIL tse_lane (not signed off): 27 passed; failed: record
   FAIL  record       16 of 17 items passed
           fail setup_slack_ns: 0.54223, recorded as 0.72456 (within 0.167)
   FAIL  slack        40 of 42 items passed            (mancos_tse)
           fail hold/scan_shift/typ_1p20V_25C: -0.019837 ns, u_apb_regs.req$_DFFE_PP0P_/Q
                to u_cfg_bus.u_sync_req.stage1$_DFF_P_/D; 1 of 10504 endpoints miss
           fail hold/scan_shift/fast_1p32V_m40C: -0.016714 ns, the same path

Every other check of the lane passed, DRC and LVS included: setup slack func slow / typical
/ fast 0.542 / 1.131 / 1.369 ns, hold 0.340 / 0.188 / 0.106 ns, 37.6 mW, IR drop 0.073%.
The lane's record check failed only because the slow setup slack moved by more than 2% of
the period from the recorded 0.725 ns, as the new repair trades slack without neighbours
for slack with them; a run with ``--record`` would take the new figure. At the top every
check before the DRC deck passed but slack (gatesim, routing, power, IR, LVS, mutants and
the rest), and the run was stopped in its DRC deck.

The top's miss is the APB request into its synchronizer in shift mode, where pclk and
clk_srch both carry scan_clk. In func mode that crossing has no hold check, so the flow's
repair, which works on the func constraints, never buffers it. Run 10 met it with 55 ps to
spare at the fast corner, and the trial's smaller hold margin on the routed repair left
less. All 145 hold misses of the top's crosstalk estimate in shift mode end in
``u_cfg_bus``, on words that come from the APB registers: the same kind of path.

What it needs
-------------

Hold repair of the top in shift mode too (the flow's scan constraints, or a delay cell on
the request and acknowledge paths into the synchronizers), then ``signoff run --record``
on the lane and a whole sign-off of both levels. Run 10 stays the signed-off state.
