Run 29: trials of release 1.3
==============================

Run 29 tried the fixes of release 1.3 (Plan, "Release 1.3") in placed and routed trials of
both levels, one change or a few at a time, until both levels met timing with switching
neighbours and the area goals. Each trial ran in the project's build folder with its change
on top of those of the trials before it, but for trial 7's, which was reverted::

   make tse_lane-finish tse_lane-views mancos_tse-finish THREADS=4

Trials 4 and 9 changed only the top, so the lane's layout stayed as it was, and trials 6
and 7 were stopped after the lane. Cell areas come from ``scripts/cell_counts.py layout``,
counted as in run 28 (``L`` is the kit's platform folder there), for example at the top::

   python3 scripts/cell_counts.py layout --no-tie-buffers \
       --lef $L/lef/sg13g2_stdcell.lef $L/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
             build/tse_lane/views/tse_lane.lef \
       --synth build/mancos_tse/1_synth.v --def build/mancos_tse/final.def \
       --report /tmp/mancos_tse.layout_cells.rpt

Slacks are from each level's ``build/LEVEL/10_route_detail_timing.rpt``, the flow's timing
after the repair with switching neighbours counted. They are the worst setup at the slow
corner and the worst hold at the fast corner over every clock, unless noted.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 38 12 14 12 18

   * - Trial
     - Change
     - Lane um2
     - Lane setup / hold (ns)
     - Top um2
     - Top setup / hold (ns)
   * - 1
     - Tie cells of at most 8 pins, spare groups, scan chains by clock branch, on the RTL
       without the new clock gates and release 1.1's outline
     - 701,013
     - -0.102 / -0.060 (slow)
     - 419,682
     - +0.149 / +0.072
   * - 2
     - Clock gates in the RTL, lane repair after routing at an aim of 0.15 ns and high
       effort, alignment of the lanes' clocks at the top
     - 672,810
     - -0.027 / +0.013
     - 402,441
     - +0.119 / +0.055
   * - 3
     - New outline, lane aim 0.30 ns
     - 684,473
     - +0.117 / +0.044
     - 407,429
     - +0.278 / +0.082
   * - 4
     - No antenna cells at the lanes' edges ahead of routing, the router's repair only
     - as trial 3
     - as trial 3
     - 399,453
     - +0.124 / +0.081
   * - 5
     - Delay cells as port buffers (the lane's match outputs, the top's fill data inputs)
     - not counted
     - -0.097 / +0.079
     - 391,524
     - +0.077 / +0.086
   * - 6
     - Lane repair in up to 8 rounds
     - not counted
     - -0.006 / +0.082
     - not run
     -
   * - 7
     - Trial 6 with the fill laid again with a wider guard, up to 3 times (reverted)
     - not counted
     - -0.006, -0.002, -0.002 setup
     - not run
     -
   * - 8
     - Repair may size scan flops up to ``sg13g2_sdfrbpq_2`` (commit ``d327c20``)
     - 675,790
     - +0.020 / +0.007
     - 392,569
     - +0.161 / +0.080
   * - 9
     - Antenna cells at the lane inputs on nets of more than 100 um (commit ``3d366e5``)
     - as trial 8
     - as trial 8
     - 394,643
     - +0.155 / +0.076
   * - 10
     - The interrupt pin held low by the APB reset in an AND (commit ``606c072``, run 30)
     - as trial 8
     - as trial 8
     - 401,240
     - +0.151 / +0.072
   * - 11
     - The top placed at a target density of 0.75 in place of 0.60
     - as trial 8
     - as trial 8
     - 394,260
     - +0.168 / +0.106 (clk_srch only)
   * - 12
     - The top placed at 0.85 (commit ``898455a``)
     - as trial 8
     - as trial 8
     - 393,253
     - +0.125 / +0.073

The final configuration is trial 8's lane and trial 12's top. Against the goals in the
sign-off configurations, the lane has 14,210 um2 to spare under 690,000 um2 and the top
1,747 um2 under 395,000 um2.

Causes and fixes
----------------

Trial 1 carried the tie and spare stage and the new chain order. No buffer was left behind
a tie cell at either level and no tie net held more than 8 pins. The top had 27 hold cells
on scan chain links against release 1.1's 1,588 (12,583 um2). Its merge's input registers
held 1,267 hold cells, though, because on the global routes the lanes' registers led the
top's by 0.40 ns at the slow corner, and the lane missed setup and hold after routing. The
lane at 701,013 um2 was still over its goal.

Trial 2 added the clock gates of commit ``a8dcd1f`` and the alignment of the lanes' clock
pins after global routing. The lanes first led by 0.118 ns at clk_srch. One
``sg13g2_buf_2`` at each lane's clk_srch pin took the lead to 0.000 ns, and the merge's hold
cells at global routing fell from 1,012 to 405. The lane's repair rounds ended at +0.160 ns,
but the layout ended at -0.027 ns, because the steps after the rounds (the last repair of
slew and load, and the metal fill) took 0.19 ns. Trial 3 raised the lane's aim to 0.30 ns
and moved both levels to the new outline, and both met timing.

Trial 4 left out the antenna cells at the lanes' edges. The router's antenna repair met one
violation at global routing and its check of the routed top found none, so the top fell by
7,976 um2. Trial 5 made delay cells of the port buffers of the lane's match outputs and the
top's fill data inputs, and the top fell from 399,453 to 391,524 um2. The lane's repair then
ran out of rounds at +0.029 ns and the layout ended at -0.097 ns. Trial 6 let it take up to
8 rounds and ended at -0.006 ns.

Trial 7 tested whether the fill caused that last miss. With the fill laid again with a wider
guard around the critical wires, up to three times, setup stayed at -0.006, -0.002 and
-0.002 ns, so the fill was not the cause, and the change was reverted. The failing path
ran behind a gated ``sg13g2_sdfrbpq_1`` that took 1.01 ns to drive its load. Trial 8 let
the repair size scan flops up to ``sg13g2_sdfrbpq_2``, and both levels met timing.

The sign-off's antenna check then found 7 nets over the ratio at lane inputs on trial 8's
top (up to 354.8 against 200), all configuration and scan nets across the strip, where the
router's own check had seen none. Trial 9 puts an antenna cell beside each lane input whose
net spans more than 100 um, 400 in all, and the sign-off's antenna check passed on it. The
top grew from 392,569 to 394,643 um2.

Trial 10 carried the AND that holds the interrupt pin low while the APB reset is asserted,
which run 30 called for. That small change of the top's RTL moved its placement, and the
repair took 2,580 fanout buffers where trial 9 took 2,062: the top rose to 401,240 um2, over
its goal. The top's cells fill only a fifth of the strip and the fill column, and at a
target density of 0.60 the placer spread them over the whole strip, so long wires took
repeaters and hold cells. Trials 11 and 12 placed the top at 0.75 and 0.85, which gave
394,260 and 393,253 um2 with no overflow on the global routes. The spread of these trials
from one small change to the next, 4,000 to 7,000 um2, is larger than the top's margin under
its goal.

Reports
-------

The lane's timing after trial 1 and after trial 8::

   clock      corner  setup_wns  setup_tns   hold_wns   hold_tns
   clk_srch   slow       -0.102     -0.585     -0.060     -0.119
   clk_srch   fast        1.272      0.000      0.033      0.000
   clk_fill   slow        0.464      0.000      0.353      0.000
   clk_fill   fast        1.110      0.000      0.078      0.000

   clock      corner  setup_wns  setup_tns   hold_wns   hold_tns
   clk_srch   slow        0.020      0.000      0.052      0.000
   clk_srch   fast        1.304      0.000      0.007      0.000
   clk_fill   slow        0.338      0.000      0.413      0.000
   clk_fill   fast        1.113      0.000      0.091      0.000

The lane's repair after routing in trial 8, as the router reported it with switching
neighbours counted (ns):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Setup
     - Hold
   * - Routed, before the repair
     - -0.808
     - -0.385
   * - Round 1
     - +0.120
     - +0.060
   * - New wires of round 1 routed
     - +0.257
     - -0.131
   * - Round 2
     - +0.257
     - +0.087
   * - Round 3, after which the rounds mended nothing more
     - +0.369
     - +0.087
   * - After the last repair of slew and load and the metal fill (timing report)
     - +0.020
     - +0.007

The steps after the rounds took 0.349 ns of setup, which is why the lane aims 0.30 ns over
the target.

The top's timing of trial 9::

   clock      corner  setup_wns  setup_tns   hold_wns   hold_tns
   clk_srch   slow        0.155      0.000      0.366      0.000
   clk_srch   fast        2.162      0.000      0.128      0.000
   clk_fill   slow        0.469      0.000      0.269      0.000
   clk_fill   fast        2.050      0.000      0.076      0.000
   clk_seq    slow        0.470      0.000      0.360      0.000
   clk_seq    fast        2.267      0.000      0.107      0.000
   pclk       slow        3.301      0.000      0.446      0.000
   pclk       fast        6.909      0.000      0.156      0.000

The alignment of the lanes' clocks in trials 8 and 9, both inside the tolerance of 0.05 ns,
so no cell was added::

   route global: the blocks' clk_srch registers lead the level's by -0.025 ns
   route global: the blocks' clk_fill registers lead the level's by -0.294 ns

   route global: the blocks' clk_srch registers lead the level's by 0.030 ns
   route global: the blocks' clk_fill registers lead the level's by -0.271 ns

The lane's tie and spare stage and its clock tree stage in trial 8::

   place spares: 2 tie cells drive 5292 pins (568 low, 4724 high) over 982 nets through 980 buffers and inverters, 4 tie cells on ports kept
   place spares: 713 tie nets of at most 8 pins replace 982 nets, largest 8 pins; 980 buffers and inverters and 2 tie cells removed
   place spares: 12 groups, 216 spare cells and 72 tie cells of their own
   place spares: 785 tie nets, none over 8 pins, all kept from repair
   cts: 120 port buffers made delay cells

The top's, in trial 9::

   place spares: 466 tie nets of at most 8 pins replace 603 nets, largest 8 pins; 601 buffers and inverters and 2 tie cells removed
   place spares: group 1 anchored 4 um from the centre of the 89 registers of u_apb_regs, on pclk
   place spares: group 2 anchored 11 um from the centre of the 294 registers of u_cfg_bus, on clk_srch
   place spares: 538 tie nets, none over 8 pins, all kept from repair
   cts: 512 port buffers made delay cells
   scan stitch: 4073 flops on 25 clock branches
   scan stitch: chain 16 on u_clkrst.u_mux_srch.u_cell, 1358 flops
   route global: 400 antenna cells at the blocks' inputs and the level's outputs

In trial 8 the router's repair of tie nets noted that 140 of the lane's tie outputs hold
more pins or wire than it would like, and left them (146 in an earlier trial). Those are the
do-not-touch tie nets on SRAM pins, as intended.

Cells by kind in the final trials, against release 1.1's (run 28), are in the plan's table
in "Area at its causes". In short:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cells / um2
     - Lane, 1.1
     - Lane, trial 8
     - Top, 1.1
     - Top, trial 9
   * - Hold repair, all
     - 2,784 / 28,965
     - 2,883 / 31,338
     - 3,713 / 38,932
     - 2,461 / 28,307
   * - Fanout, load and slew buffers
     - 5,166 / 38,834
     - 4,464 / 33,038
     - 2,369 / 18,325
     - 2,091 / 16,143
   * - Buffers behind tie cells
     - 781 / 5,236
     - 0 / 0
     - 606 / 4,425
     - 0 / 0
   * - Antenna cells
     - 666 / 3,625
     - 677 / 3,685
     - 1,220 / 6,641
     - 400 / 2,177
   * - Placed cells
     - 39,157 / 707,306
     - 34,729 / 675,790
     - 20,259 / 416,040
     - 17,198 / 394,643

The lane's hold cells rose by 99, because the 120 delay cells that serve as its match
outputs' port buffers now count there.

Repair margins against the plan
-------------------------------

The settings at commit ``3d366e5`` hold the margins that the plan gives (Plan, "Repair
margins"):

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - Setting
     - File
     - Plan
     - Built
   * - ``hold_margin``, after the tree and on the global routes
     - ``flow/settings/kit.tcl``
     - 0.10 ns
     - 0.10 ns
   * - ``coupled_hold_margin``, after routing
     - ``flow/settings/tse_lane.tcl``, ``flow/settings/mancos_tse.tcl``
     - 0.08 ns
     - 0.08 ns
   * - ``coupled_setup_margin``, lane / top
     - the same
     - 0.30 / 0.15 ns
     - 0.30 / 0.15 ns
   * - ``coupled_repair_rounds``, lane / top
     - the same
     - 8 / 3
     - 8 / 3

Rebuild of release 1.2
----------------------

Commit ``12bbbe4`` was cloned afresh and built into an empty build folder with ``make
handoff THREADS=4``. Its ``final.def`` and ``final.v`` have the same SHA-256 as run 27's at
all three levels (the lane, release 1.1's top and the ECO's top), and the hand-off views
are the same. The GDS files differ from run 27's only in the timestamps of their
structures, 1,752 bytes of the lane's 65 MB stream.

What failed and what went unchecked
-----------------------------------

* Trial 1 missed setup and hold in the lane and carried 1,267 hold cells into the merge's
  input registers, and its lane was over the area goal.
* Trials 2, 5 and 6 missed setup in the lane after routing (-0.027, -0.097 and -0.006 ns),
  because the steps after the repair rounds took back more than the rounds had in hand.
* Trial 7's wider guard around the fill changed little and was reverted.
* Trial 8's top passed the router's antenna check but failed the sign-off's on 7 nets.
* No trial had a sign-off run, except the sign-off's antenna check on the tops of trials 8
  and 9. The trials' power on the workload was not measured, and the hold cells of the
  final trials were not sorted by class. The cell areas of trials 5 to 7's lanes were not
  counted. Run 30 signs off the release.
