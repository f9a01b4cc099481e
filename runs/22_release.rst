Run 22: release 1.1
===================

Release 1.1 carries the fill of run 21: rectangles along the slots between wires, the
lane's new spared wires and the top's repair after routing at higher effort. A clean clone
of commit ``dba35c8`` was placed beside the project's checkout, so that the locked limits
were found, with a build folder of its own that was empty at the start. Both layouts came
out equal to run 21's byte for byte (``final.def`` of both levels), which ran on eight
threads where this run took the default four.

Commands::

   make signoff SIGNOFF_ARGS=--record          # 55 min 7 s
   make density worst-paths
   signoff run signoff/tse_lane.toml --release -j 8 --out build/signoff/tse_lane.release
   signoff run signoff/mancos_tse.toml --release -j 8 --out build/signoff/mancos_tse.release

Verdicts
--------

``make signoff``::

   SIGNOFF PASS tse_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mancos_tse: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock check compared the locked limits, and the goals judged the outline at both levels
(``die_area_um2`` 1.8762e+06 in the lane and 9.3954e+06 at the top, each at its goal).
With ``--record`` the record check writes ``runs/signoff.csv`` instead of judging it; the
release runs on the release commit judged it::

   (these runs were cut off by a machine stop before their verdicts were read; run 23 ran
   them again on the release commit ``dbdc767``)

Project checks
--------------

Every project check of ``make signoff`` passed::

   flat_timing: 28 passed, 0 failed      (func, slow and fast)
   flat_timing: 22 passed, 0 failed      (scan_shift, slow and fast)
   PASS insertion clk_srch: 3.131 ns at u_merge.state_tag[0]$_DFF_PP0_/CLK, limit 5.1 ns, 24557 sinks
   PASS skew clk_srch: 0.514 ns from 2.617 ns at u_lane3/u_bank.u_sram1.u_macro/A_CLK, limit 0.8 ns
   PASS ratio skew clk_srch to clk_seq: -0.271 ns from u_merge.out_valid$_DFFE_PP0P_/CLK to u_seq.cap_ts[38]$_DFFE_PP_/CLK, limit 0.6 ns, 2233 register pairs
   PASS utilization: 56.5% of the core less macros, within the band 55.0 to 57.0%
   PASS tse_lane current density: every supply segment within its limit
   PASS mancos_tse current density: every supply segment within its limit
   PASS crosstalk tse_lane func slow: setup WNS 0.118 ns, 0 endpoints missing; hold WNS 0.125 ns, 0 endpoints missing
   PASS crosstalk tse_lane scan_shift fast: setup WNS 13.353 ns, 0 endpoints missing; hold WNS 0.023 ns, 0 endpoints missing
   PASS crosstalk mancos_tse func slow: setup WNS 0.182 ns, 0 endpoints missing; hold WNS 0.261 ns, 0 endpoints missing
   latency: worst 12 clk_srch edges against the limit of 16
   views_check tse_lane: 28 passed, 0 failed
   views_check mancos_tse: 28 passed, 0 failed
   PASS density tse_lane: every judged layer within its window by 2.0 points
   PASS density mancos_tse: every judged layer within its window by 2.0 points

Scan shift through every chain, the four-state start of the top and the self-tests of the
views check passed as well.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 19
     - Run 22
   * - Lane setup, func, slow / typical / fast (ns)
     - +0.712 / +1.131 / +1.368
     - +0.712 / +1.131 / +1.368
   * - Lane hold, func, slow / typical / fast (ns)
     - +0.339 / +0.188 / +0.109
     - +0.339 / +0.188 / +0.109
   * - Lane setup, scan_shift, slow / typical / fast (ns)
     - +12.820 / +13.644 / +14.058
     - +12.820 / +13.644 / +14.058
   * - Lane hold, scan_shift, slow / typical / fast (ns)
     - +0.339 / +0.186 / +0.108
     - +0.339 / +0.186 / +0.108
   * - Top setup, func, slow / typical / fast (ns)
     - +0.854 / +1.785 / +2.296
     - +0.645 / +1.609 / +2.171
   * - Top hold, func, slow / typical / fast (ns)
     - +0.410 / +0.229 / +0.120
     - +0.388 / +0.222 / +0.100
   * - Top setup, scan_shift, slow / typical / fast (ns)
     - +17.491 / +19.512 / +20.654
     - +16.746 / +19.044 / +20.336
   * - Top hold, scan_shift, slow / typical / fast (ns)
     - +0.409 / +0.229 / +0.120
     - +0.388 / +0.222 / +0.100
   * - Lane clock pin minimum period at the top, slow (ns)
     - +0.163
     - +0.098
   * - Flat setup, func, slow / fast (ns)
     - +0.723 / +2.301
     - +0.725 / +2.229
   * - Flat hold, func and scan_shift, slow / fast (ns)
     - +0.359 / +0.096
     - +0.314 / +0.081
   * - Estimate with neighbours, setup, lane / top, slow (ns)
     - +0.182 / +0.131
     - +0.118 / +0.182
   * - Estimate with neighbours, hold, lane / top, fast (ns)
     - +0.025 / +0.056
     - +0.023 / +0.084
   * - Clock insertion from the clk_srch pin, slow / fast (ns)
     - 3.122 / 1.402
     - 3.131 / 1.351
   * - Skew within a domain / across ratio paths, slow (ns)
     - 0.460 / 0.301
     - 0.514 / 0.271
   * - Utilization, lane / top
     - 56.5% / 23.2%
     - 56.5% / 22.7%
   * - Placed cells, lane / top, fill and decap cells aside
     - 39,157 / 21,408
     - 39,157 / 20,259
   * - Power, workload, typical (mW)
     - 163.2
     - 163.2
   * - Static IR drop, lane / top
     - 0.067% / 0.327%
     - 0.067% / 0.292%
   * - Supply current, highest share of the bound
     - 46.6%
     - 41.4%
   * - Lane density, lowest layer
     - Metal3 34.72%
     - Metal3 37.83%
   * - Top density, lowest layer
     - Activ 37.72%
     - Activ 37.72%

The lane's sign-off timing is unchanged, since its worst paths (a scan input budget and an
SRAM read, and the configuration inputs for hold) keep their fill spared or have none near
them. The top's tree and repair differ with the lane's new views and the new repair
rounds. Its worst setup path at the slow corner is now a scan input budget into the result
FIFO (``scan_in[17]``), 0.209 ns tighter than run 19's, and the minimum period of the
lanes' clk_srch pins, which the lane's timing view states, has 0.098 ns in hand. The
flat hold at the fast corner is 15 ps lower. The worst paths of each level are in
``runs/22_worst_paths.txt``, written by ``make worst-paths`` from this run's reports. Its
first attempt stopped on a hold path of the top from the input ``fill_data[166]``, which
the sign-off's report prints with the reference clock only up to the clk_fill gate and
then the first cell of the data path, with no port or input delay row. The script now takes
the data path to begin where the arrival jumps past a row's own delay, and names that jump
as the input delay and the unprinted reference clock together (commit ``54368d7``).

Not checked
-----------

Crosstalk is judged by the router's estimate only. Whether the sign-off's extraction reads
the fill shapes was not checked.
