Run 25: trials of the interrupt ECO
===================================

The ECO stage (``flow/eco_irq.tcl``, ``make irq-eco``) was tried on release 1.1's routed
top, rebuilt from commit ``e0675f3`` on 22 December 2026, until it ran clean. Each trial
reads ``build/mancos_tse/final.odb`` afresh, so a trial costs about a minute. The sign-off
goals on the size of the change come from the last trial.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Outcome
     - Cause and fix
   * - a
     - Stopped at the incremental global route.
     - The wire values were read only with the constraints, after the edits. The script
       now sources them first.
   * - b
     - The detailed placer placed none of the 14 flops (DPL-0036).
     - The rows are full of decap cells, and the gaps that the fill cells left are narrower
       than a flop. Each new cell now takes the free stretch of row nearest to its target
       where only decap cells stand, and those go.
   * - c, d
     - Script faults (row height from two row segments at one height, a decap cell held
       by the repair's hold flags).
     - Fixed in the script.
   * - e
     - Ran to the end. clk_srch setup -0.129 ns at the slow corner, and the repair after
       routing undid its only round (DPL-0002, a gap of 6 sites that its fill could not
       close).
     - The failing path ran from ``u_merge.state_tag[3]`` through the window-end logic
       into ``done``'s next state, then through the new set gate into ``irq_status[0]``.
       The RTL patch now takes each cause against a one-cycle copy of its ``STATUS``
       register (design review, I7), so no new gate sits behind that logic. The repair
       after routing is now written out in the stage as rounds of the router's setup,
       hold and limit repair, timed with switching neighbours as the top's repair times
       them, and each round places and routes only the new cells and their nets.
   * - f
     - Ran clean in 61 s: no rule or antenna violation, setup and hold met in both modes.
     - The trial whose figures set the goals below.

Trial f
-------

The stage found its objects by query and printed::

   eco: took off 14638 fill cells and 299021 fill shapes
   eco: pclk flops on clknet_leaf_11__02561_, 2 sinks
   eco: pin irq at x 2166.72 um on Metal4, between apb_pwdata[26] and apb_pwdata[27]
   eco: 74 cells and 74 nets added
   eco: leaf buffer eco_irq_clkbuf_0 (sg13g2_buf_4) on clknet_13_5__f_u_clkrst_u_gate_srch_clk_out for 8 flops
   eco: leaf buffer eco_irq_clkbuf_1 (sg13g2_buf_4) on clknet_13_4__f_u_clkrst_u_gate_srch_clk_out for 8 flops
   eco: 16 flops join the chain ahead of u_cfg_bus.rule_window\[65\]$_DFFE_PP0P_
   eco: 3 flops join the chain ahead of u_apb_regs.req_wdata\[29\]$_DFFE_PP_
   eco: 227 decap cells made room for 81 cells
   eco: round 1 starts at setup 0.307 ns, hold 0.048 ns
   eco: round 1 added 39 cells
   eco: round 2 starts at setup 0.294 ns, hold 0.089 ns
   eco: 0 rule violations, 0 antenna violations
   eco: chain 17, 1361 flops (was 1345)
   eco: chain 19, 91 flops (was 88)

The slacks of the rounds are the router's, with switching neighbours counted, over every
scene of both modes. The round's hold endpoint was the pin ``irq`` itself. The fanout
repair before routing added five buffers on the two reset nets that the new flops joined,
and the hold repair added 39 delay cells and buffers, all on the new paths from the APB
registers into the new registers and on the new registers' inputs.

The sign-off's frozen check on this trial gave::

   placement 0 changes, outline 0 changes
   pins 1 change (irq added), pin_order 2 changes (irq added, apb_pwdata[27] now after irq)
   clock_tree 21 changes (2 leaf buffers and 19 flops added)
   cells_added 120, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 222

Every change is the ECO's own, so all of them are listed under ``except`` in
``signoff/mancos_tse_irq.toml``, and its goals are ``cells_added`` at most 125,
``cells_removed`` and ``cells_resized`` at most 0 and ``nets_rerouted`` at most 230. No
existing cell was removed or resized, because the new read data and error response are
ORed and masked in front of the existing registers' inputs, and every cell outside the
change was held during the repairs. The decap and fill cells that made room are not
counted by the frozen check.

Timing by the flow's own extraction at the end of the stage, against release 1.1's
finish stage (ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock, corner
     - Setup, 1.1
     - Setup, ECO
     - Hold, 1.1
     - Hold, ECO
   * - clk_srch, slow
     - +0.201
     - +0.206
     - +0.389
     - +0.390
   * - clk_srch, fast
     - +2.256
     - +2.257
     - +0.105
     - +0.097
   * - pclk, slow
     - +2.164
     - +2.171
     - +0.456
     - +0.456
   * - pclk, fast
     - +6.410
     - +6.413
     - +0.159
     - +0.159

On the trial's netlist the scan shift simulation passed through all 20 chains (chain 17
with 1,361 flops and chain 19 with 91), and the four-state start found no unknown control
output, ``irq`` included, in 224 samples.
