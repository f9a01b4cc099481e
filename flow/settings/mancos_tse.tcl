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
