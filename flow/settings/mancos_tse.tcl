# Top level settings

set design mancos_tse
set thread_count 4
set lane_views build/tse_lane/views
set block_lefs [list $lane_views/tse_lane.lef]
set block_libs [list \
    slow $lane_views/tse_lane_slow.lib \
    typ  $lane_views/tse_lane_typ.lib \
    fast $lane_views/tse_lane_fast.lib]

# Floorplan
# Core and die outline in um
set core_width  4772.16
set core_height 1905.12
set core_margin {3.78 3.78 4.80 4.80}

# Fill column
# The fill port's registers stand in a column between the west pins and
# lane 0, level with the lane's fill inputs, so that each bit runs
# straight from its pin through its register into the lane. A region
# holds its cells over the heights of the lane pins that they feed and
# 50 um above them, where the credit counters and ready registers sit.
# Reaching up to the core's top instead, it let placement spread the
# registers up to 590 um away from their pins. Each region names its
# cells, the lane, the lane pins and the height above them in um.
set column_width 120.00
set column_regions {
    {fill_port {u_fill_port.*} u_lane0 fill_in_* 50.0}
}

# Lanes in a row along the south edge of the core, east of the fill
# column, lane 0 at the west
set macro_halo   4.80
set lane_channel 24.00
set lane_row {
    {u_lane0 R0}
    {u_lane1 R0}
    {u_lane2 R0}
    {u_lane3 R0}
}

# Pins
# The fill pins face lane 0's fill inputs across the fill column, with
# fill_valid, fill_lane and fill_last at the top, and the ready pins and
# phase_fill sit just above them. scan_clk stands between clk_srch and
# pclk, so that its wires to both root muxes are short and alike. A
# facing group names the lane, the port prefix, the lane pin prefix and
# the ports.
set side_layers  {Metal3 Metal5}
set north_layers {Metal4 Metal2}
set pin_groups {
    {west facing u_lane0 fill_ fill_in_ {fill_data* fill_lane* fill_last fill_valid}}
    {west  0.83 0.84 {fill_ready* phase_fill}}
    {east  0.88 0.99 {match_* phase_match}}
    {north 0.30 0.46 {apb_* irq}}
    {north 0.48 0.52 {clk_srch scan_clk pclk rst_n presetn phase_sync}}
    {north 0.54 0.66 {test_mode scan_en scan_in* scan_out*}}
}

# Power grid
# Metal1 rails in the strip, the fill column and the channels join
# TopMetal1 straps, and TopMetal2 straps across the die meet those and
# the lanes' own TopMetal1 supply pins. Each strap entry is a layer,
# width, pitch and offset in um.
set rail_width 0.44
set core_straps {
    {TopMetal1 2.20 75.60 13.60}
    {TopMetal2 5.00 40.00 10.00}
}
set core_connects {{Metal1 TopMetal1} {TopMetal1 TopMetal2}}
set supply_pin_layers {TopMetal2}
set macro_grid_halo 2.00
set macro_grids {
    {tse_lane {} {{TopMetal1 TopMetal2}}}
}

# Placement
# The top's cells fill only a fifth of the strip and the fill column, and
# at a target density of 0.60 the placer spread them over the whole strip,
# where long wires took repeaters and hold cells: 401,240 um2 of cells in
# a trial, against 394,260 at 0.75 and 393,253 at 0.85 with the global
# routes free of overflow.
set place_density 0.85
set timing_driven 1
set signal_layers Metal2-TopMetal1
set clock_layers  Metal3-TopMetal1

# Spare cells
# After global placement each tie cell drives at most tie_pin_limit pins
# that lie within tie_span um of each other (half the perimeter of their
# box). Then spare_groups groups of spare cells are placed among the
# logic: a sample grid of spare_grid um, at least spare_margin um clear
# of the macros and the region edges, is weighed by the cell area at
# each point and divided evenly. A group holds the masters below with
# their counts, in rows of spare_row_width um. Its gates keep every
# input tied low and their outputs open. Its flops take D low, RESET_B
# high and the clock net of the nearest registers that spare_clock
# reaches without a gate, and join that clock's scan chains.
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set tie_pin_limit 8
set tie_span 100.0
set spare_groups 12
set spare_grid 20.0
set spare_margin 30.0
set spare_row_width 40.0
set spare_cells {
    sg13g2_sdfrbpq_1 2
    sg13g2_nand2_1   4
    sg13g2_nor2_1    4
    sg13g2_inv_1     2
    sg13g2_buf_1     2
    sg13g2_mux2_1    2
    sg13g2_a21oi_1   1
    sg13g2_xor2_1    1
}
set spare_clock clk_srch

# Two groups stand beside the APB and configuration registers, each at
# most spare_anchor_distance um from the centre of its unit's registers.
# An anchor names the unit and the clock of its flops.
set spare_anchors {
    {u_apb_regs pclk}
    {u_cfg_bus  clk_srch}
}
set spare_anchor_distance 200.0

# Scan
# The top's own chains are 16 to 19, while the lanes' chains pass through
# the top on ports 0 to 15. No chain may end on a synchronizer's first
# stage.
set scan_chains 4
set scan_first_chain 16
set scan_in_port  scan_in
set scan_out_port scan_out
set scan_enable   scan_en
set scan_tail_avoid {*u_sync*stage1*}
set scan_en_buffer sg13g2_buf_4
set scan_en_fanout 8

# Port buffers
set port_buffers {-inputs -outputs}
set reset_ports {rst_n presetn}
set reset_port_buffer sg13g2_buf_4

# Delay cells as port buffers
# The fill data inputs carry a hold budget of 0 ns from the fill clock's
# mean arrival, which took a buffer and 1.7 hold cells a bit in a
# trial. A delay cell as their port buffer does the same work.
set port_delay_cells {fill_data* sg13g2_dlygate4sd3_1}

# Clock tree
# The clk_srch root mux and the three gates behind it stand beside the
# clk_srch pin, and the pclk root mux beside the pclk pin. The lanes'
# clock pins must see one arrival within 0.1 ns at every corner, or the
# fill hop between lanes misses hold.
set clock_root {
    clk_srch {u_clkrst.u_mux_srch.* u_clkrst.u_gate_*}
    pclk     {u_clkrst.u_mux_pclk.*}
}
set clock_root_reach 50.0
set cts_max_skew 0.30
set block_clock_pins {clk_srch clk_fill}
set block_pin_spread 0.10
set block_pin_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set alignment_buffer sg13g2_buf_1

# In mode scan_shift scan_clk passes both root muxes, and the pclk
# registers exchange data with the clk_srch registers and share the
# output ports with them. The short pclk tree is therefore delayed after
# its root mux to meet clk_srch, which reaches the lanes' registers.
# pclk is asynchronous in mode func, so the delay costs nothing there.
set tree_alignment {pclk clk_srch u_clkrst.u_mux_pclk.u_cell}
set alignment_tolerance 0.10
set alignment_limit 40

# Blocks' registers against the level's own on the global routes
# Each lane pin names the top clock that reaches it. The insertion is
# read from the lane's slow view at an input slew of 0.174 ns, the
# fifth point of its table, near the slew at the lanes' clock pins.
set block_align_clocks {clk_srch clk_srch clk_fill clk_fill}
set block_align_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set block_align_tolerance 0.05
set block_align_slew_index 4

# Antennas
# The lane's abstract gives each pin its gate and diffusion areas and
# the ratios that its own wires reach, so the router's antenna repair
# after global routing sees the nets across the lanes' edges and cures
# them by its layer choice first. Only the lane inputs on nets of more
# than 100 um get antenna cells ahead of routing, where release 1.1 put
# 1,220 beside every lane pin and every top input that a lane drives.
set antenna_blocks {tse_lane}
set antenna_pin_span 100.0
set antenna_outputs {}

# Repair on the routed layout with switching neighbours counted
# As in the lane, the last repair times coupled wires by the router's
# full model, with 0.08 ns of hold in hand. The merge's long output nets
# came out of routing at -1.90 ns on lanes with fill along the slots, and
# the stock rounds changed nothing, so the top's repair takes its extra
# rounds and a round for any gain. It aims 0.15 ns over the target, and
# the top then ended at +0.131 ns after the fill, against +0.066 ns
# without that margin.
set repair_coupling 2
set coupled_hold_margin 0.08
set coupled_setup_margin 0.15
set coupled_repair_effort high
set coupled_repair_rounds 3

# Modes that the repair after routing times beside func
# In shift mode pclk's registers and the search clocks' share scan_clk,
# so the APB request, acknowledge and words gain hold checks into their
# synchronizers that the functional mode, where the two sides are
# unrelated, does not have (run 12 missed one by 20 ps). The repair after
# routing therefore times the shift mode too.
set repair_modes {scan_shift}

# Metal fill
# Metal1 fill could not see the cells' inner metal, so decap cells raise
# Metal1 instead.
set fill_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Wires of paths within fill_guard ns of setup keep fill fill_spare um
# away on their own layer and fill_spare_adjacent um on the layers next
# to it. Fill took 0.73 ns from the path of scan_in[1] to lane 0, which
# had 0.606 ns before it and so lay just outside a guard of 0.6 ns
# (run 31), so the guard exceeds the largest loss seen.
set fill_guard 0.8
set fill_spare 1.5
set fill_spare_adjacent 1.5

# Global routing
# Metal2 carries most pin access and Metal3 the cells' long wires, so
# their capacity is cut further than the upper layers'.
set layer_adjustments {
    Metal2    0.65
    Metal3    0.50
    Metal4    0.15
    Metal5    0.15
    TopMetal1 0.15
}

# Layout stream
set block_gds [list build/tse_lane/final.gds]
