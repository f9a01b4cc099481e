# Lane partition settings

set design tse_lane
set thread_count 4
set block_lefs {}
set block_libs {}

# Floorplan
# Core and die outline in um
set core_width  1134.24
set core_height 1587.60
set core_margin {3.78 3.78 4.80 4.80}

# SRAM column at the south-west corner of the core, from the bottom up.
# Each pair faces its pin edges across a channel, and the lower SRAM of
# a pair is mirrored so that its pins point up.
set macro_halo   4.80
set sram_channel 60.48
set sram_pair_gap 7.56
set sram_column {
    {u_sram0 MX}
    {u_sram2 R0}
    {u_sram1 MX}
    {u_sram3 R0}
}

# Pins
# The fill groups on the west and east edges sit at the same heights, so
# the fill bus runs straight across the channel to the next lane. They
# span the whole north region above the SRAM column, which gives the bus
# about three tracks a bit on Metal3 and Metal5 at the top's fill column.
# The control bits come last, at the top, nearest the top's fill credits.
# Each group is an edge, a share of that edge and its ports.
set side_layers  {Metal3 Metal5}
set north_layers {Metal4 Metal2}
set fill_in_prefix  fill_in_
set fill_out_prefix fill_out_
set pin_groups {
    {west  0.58 0.98 {fill_in_data* fill_in_lane* fill_in_last fill_in_valid}}
    {east  0.58 0.98 {fill_out_data* fill_out_lane* fill_out_last fill_out_valid}}
    {north 0.02 0.16 {test_mode scan_en scan_in* scan_out* fill_credit}}
    {north 0.18 0.42 {cfg_*}}
    {north 0.46 0.54 {clk_srch clk_fill rst_n}}
    {north 0.58 0.98 {match_* stat_*}}
}

# Power grid
# Metal1 rails under the cells, joined by stacked vias to TopMetal1
# straps that are the lane's supply pins. Each strap entry is a layer,
# width, pitch and offset in um.
set rail_width 0.44
set core_straps {
    {TopMetal1 4.00 45.60 20.00}
}
set core_connects {{Metal1 TopMetal1}}
set supply_pin_layers {TopMetal1}

# SRAM supply pins stand upright on Metal4 along the pin edge, so Metal5
# straps across every SRAM reach them and the TopMetal1 straps above.
# The SRAM grid reaches 2 um past each SRAM, short of the cut rows, so
# the rails beside an SRAM still meet a TopMetal1 strap.
set macro_grid_halo 2.00
set macro_grids {
    {RM_IHPSG13_1P_512x64_c2_bm_bist
        {{Metal5 2.00 11.34 3.00}}
        {{Metal4 Metal5} {Metal5 TopMetal1}}}
}

# Placement
set place_density 0.62
set timing_driven 1
set signal_layers Metal2-Metal5
set clock_layers  Metal3-Metal5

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

# No group is anchored to a unit in the lane.
set spare_anchors {}
set spare_anchor_distance 0.0

# Scan
# The lane has no synchronizer, so any flop may end a chain.
set scan_chains 4
set scan_first_chain 0
set scan_in_port  scan_in
set scan_out_port scan_out
set scan_enable   scan_en
set scan_tail_avoid {}
set scan_en_buffer sg13g2_buf_4
set scan_en_fanout 8

# Port buffers
# Every lane input already meets a hold delay cell or a repair buffer,
# because the fill and north inputs carry hold budgets, so only the
# outputs get buffers of their own.
set port_buffers {-outputs}
set reset_ports {}
set reset_port_buffer sg13g2_buf_4

# Delay cells as port buffers
# The match outputs feed the top's merge registers directly, where the
# repair after routing, which takes every neighbour of a lane pin as
# switching, padded each bit with hold cells in all four copies (697
# cells in a trial). A delay cell as their port buffer pays that once.
set port_delay_cells {match_* sg13g2_dlygate4sd3_1}

# Clock tree
# clk_fill has a tenth of clk_srch's registers, so its tree is short. It
# is delayed at its port to meet clk_srch, because the top drives both
# ports at once. An alignment names the clock, its reference and the
# root cell after which the buffers go, or none for the port.
set clock_root {}
set cts_max_skew 0.30
set tree_alignment {clk_fill clk_srch {}}
set alignment_buffer sg13g2_buf_4
set alignment_tolerance 0.06
set alignment_limit 8
set block_clock_pins {}
set block_pin_spread 0.0
set block_pin_cells {}

# Blocks' registers against the level's own on the global routes
# The lane holds no blocks.
set block_align_clocks {}

# Antennas
# Blocks whose edges get antenna cells at this level, and the level's
# outputs that feed the next lane directly at the top
set antenna_blocks {}
set antenna_outputs {fill_out_*}

# Repair on the routed layout with switching neighbours counted
# The sign-off leaves crosstalk out, but with it the decoder's alignment
# loop misses setup by 1.6 ns and the SRAM inputs miss hold (run 11), so
# the last repair times coupled wires by the router's full model. Its hold
# slacks then already hold what neighbours take, so 0.08 ns in hand
# serves where the flow keeps 0.10 without them. The metal fill that
# follows took 0.19 ns of setup from a trial of release 1.3, whose rounds
# ended at +0.160 ns and its layout at -0.027 ns, and 0.27 ns in run 31,
# so the repair aims 0.30 ns over the target and takes a round for any
# gain.
# Another trial ran out of rounds at +0.029 ns and ended at -0.097 ns,
# so the repair may take eight rounds beside its extra ones.
set repair_coupling 2
set coupled_hold_margin 0.08
set coupled_setup_margin 0.30
set coupled_repair_effort high
set coupled_repair_rounds 8

# Modes that the repair after routing times beside func
# None here. The lane's shift paths are the ones that func mode already
# times, and its crosstalk estimate met shift-mode hold without them
# (run 12). With the shift scenes added, the repair spent its rounds on
# hold and left setup at -1.23 ns at the slow corner (run 13).
set repair_modes {}

# Metal fill
# The top owns TopMetal2 over the lanes. Metal1 fill could not see the
# cells' inner metal, so decap cells raise Metal1 instead.
set fill_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Wires of paths within fill_guard ns of setup keep fill fill_spare um
# away on their own layer and fill_spare_adjacent um on the layers next
# to it. With fill along the slots between wires, the fill on the layers
# next to a critical wire costs it most: sparing none there took 0.31 ns
# from the path of the reader's fill_half_free to the fill writer's
# address. Paths within 0.4 ns, 1.0 um and
# 0.3 um left Metal3 at 37.8% and the estimate with neighbours at
# +0.118 ns on run 19's routed lane, against 37.2% and +0.129 ns with the
# earlier 0.5 ns, 1.5 um and 0.5 um.
set fill_guard 0.4
set fill_spare 1.0
set fill_spare_adjacent 0.3

# Global routing
# Metal2 carries most pin access and Metal3 the cells' long wires, so
# their capacity is cut further than the upper layers'.
set layer_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}

# Layout stream
set block_gds {}
