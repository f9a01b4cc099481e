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
set core_width  4710.72
set core_height 1890.00
set core_margin {3.78 3.78 24.00 4.80}

# Lanes in a row along the south edge of the core, lane 0 at the west
set macro_halo   4.80
set lane_channel 24.00
set lane_row {
    {u_lane0 R0}
    {u_lane1 R0}
    {u_lane2 R0}
    {u_lane3 R0}
}

# Region of the strip above the lanes, as a share of the core width
# The fill port's registers stay at the west end, next to lane 0. A
# region for the sequence unit and result FIFO at the east end crowded
# the strip there past what global routing could carry, so the placer
# is left to place them.
set strip_regions {
    {fill_port {u_fill_port.*} 0.00 0.12}
}

# Pins
# The fill pins face lane 0's fill inputs across the west margin. A
# facing group names the lane, the port prefix, the lane pin prefix and
# the ports.
set side_layers  {Metal3 Metal5}
set north_layers {Metal4 Metal2}
set pin_groups {
    {west facing u_lane0 fill_ fill_in_ {fill_valid fill_lane* fill_last fill_data*}}
    {west  0.90 0.96 {fill_ready* phase_fill}}
    {east  0.88 0.99 {match_* phase_match}}
    {north 0.30 0.46 {apb_*}}
    {north 0.48 0.52 {clk_srch pclk rst_n presetn phase_sync}}
    {north 0.54 0.66 {test_mode scan_clk scan_en scan_in* scan_out*}}
}

# Power grid
# Metal1 rails in the strip and channels join TopMetal1 straps, and
# TopMetal2 straps across the die meet those and the lanes' own
# TopMetal1 supply pins. Each strap entry is a layer, width, pitch and
# offset in um.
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
set place_density 0.60
set timing_driven 1
set signal_layers Metal2-TopMetal1
set clock_layers  Metal3-TopMetal1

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

# Clock tree
# The clk_srch root mux and the three gates behind it stand beside the
# clk_srch pin. The lanes' clock pins must see one arrival within
# 0.1 ns at every corner, or the fill hop between lanes misses hold.
set clock_root {clk_srch {u_clkrst.u_mux_srch.* u_clkrst.u_gate_*}}
set clock_root_reach 50.0
set cts_max_skew 0.30
set tree_alignment {}
set alignment_buffer sg13g2_buf_1
set block_clock_pins {clk_srch clk_fill}
set block_pin_spread 0.10

# Antennas
# Blocks whose edges get antenna cells at this level
set antenna_blocks {tse_lane}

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
