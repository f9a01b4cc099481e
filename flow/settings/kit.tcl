# IHP SG13G2 views

# The flow platform's copies of the kit's views, which sign-off reads too
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set site         CoreSite

# SRAM macro
set sram_cell RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef  $platform_dir/lef/$sram_cell.lef

# Liberty by corner
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ)  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib(slow) $platform_dir/lib/${sram_cell}_slow_1p08V_125C.lib
set sram_lib(typ)  $platform_dir/lib/${sram_cell}_typ_1p20V_25C.lib
set sram_lib(fast) $platform_dir/lib/${sram_cell}_fast_1p32V_m55C.lib

# Wire values fitted for this kit
set rc_script $platform_dir/setRC.tcl

# Routing tracks
# Metal1 to Metal5 take 0.48 um columns and 0.42 um rows in both
# directions, so that every track lines up with the site grid.
set tracks {
    Metal1    0.48 0.42 0.00 0.00
    Metal2    0.48 0.42 0.00 0.00
    Metal3    0.48 0.42 0.00 0.00
    Metal4    0.48 0.42 0.00 0.00
    Metal5    0.48 0.42 0.00 0.00
    TopMetal1 2.28 2.28 1.46 1.46
    TopMetal2 4.00 4.00 2.00 2.00
}

# Cells that placement and repair leave alone
# Besides the flow platform's own list, the scan flops come only from
# the scan swap. Repair may still size a scan flop up to sdfrbpq_2: a
# lane trial missed setup by 6 ps behind a gated sdfrbpq_1 that took
# 1.01 ns to drive its load.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_1 sg13g2_sdfbbp_* sg13g2_antennanp
}

# Scan twins of the flops that synthesis uses
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Clock tree
# The kit's fanout limit of 8 binds the clock nets too, so no leaf
# buffer drives more than 8 clock pins.
set cts_cluster_size 8

# Regions
# A cell that a step adds within this distance of a region, in um, and
# that serves only the region's cells joins the region.
set region_reach 10.0

# Timing repair after the tree
# Repair looks at the slow and fast corners together. Hold into the
# SRAMs needs about 0.1 ns in hand to survive extraction.
set repair_corners {slow fast}
set hold_margin 0.10

# Slew and load repair
# Repair keeps 15% of each limit in hand, because sign-off extracts
# about 11% more capacitance at the slow corner than the flow's wire
# values give.
set design_margin 15

# Detailed routing
# Detailed routing starts only with setup at least this close to met on
# the global routes, in ns.
set route_start_slack -0.10

# Wire values of routed layouts
set rcx_rules $platform_dir/rcx_patterns.rules

# Antennas
# Repair keeps 20% below each ratio limit, which leaves the next level
# room for the wire that joins two blocks across a channel.
set antenna_cell   sg13g2_antennanp
set antenna_margin 20

# Decap cells
# Placed after routing, decap cells break the Metal1 rule M1.b beside
# the router's pin access, so they go in before detailed routing. Each
# one has more Activ and Metal1 than a fill cell of its width, which the
# density minimums need. One decap in every decap_gap_every is taken
# out again, to leave gaps for the buffers of the repair after routing.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_gap_every 4

# After routing, decap cells fill the gaps again wherever no routed Metal1
# comes within this distance in um.
set decap_wire_space 0.5

# Fill cells
# Gaps that remain after the repair get fill cells.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal fill
# Fill shapes follow the layout rules for metal fill (width 1 to 5 um,
# 0.42 um from each other and from drawn metal) and for top metal fill
# (5 to 10 um, 3 um from each other and from drawn top metal). Most room
# for fill lies in slots between wires, 1 to 2 um wide, so the shapes run
# along the layer's direction in lengths of 1 to 5 um and widths in steps
# of 0.1 um, and are tried from the largest area down. Squares of 1 to
# 5 um alone left the lane's Metal3 fill at 11.0% of the area, and these
# gave 13.3% on the same layout.
set metal_fill_shapes {}
for {set length 50} {$length >= 10} {incr length -5} {
    for {set width $length} {$width >= 10} {incr width -1} {
        lappend metal_fill_shapes [list [expr {$length / 10.0}] [expr {$width / 10.0}]]
    }
}
set metal_fill_shapes [lsort -command {apply {{a b} {
    set order [expr {[lindex $b 0] * [lindex $b 1] - [lindex $a 0] * [lindex $a 1]}]
    if {$order == 0} {
        set order [expr {[lindex $b 0] - [lindex $a 0]}]
    }
    expr {$order > 0 ? 1 : ($order < 0 ? -1 : 0)}
}}} $metal_fill_shapes]
set metal_fill_space     0.42
set top_metal_fill_sizes {10.0 5.0}
set top_metal_fill_space 3.0
set top_metal_fill_keep  3.0

# The repair after routing keeps fill_share of the period (17 ps) in
# hand for the fill. A larger share also adds load near the target, and
# the lane's repair then ended at -0.513 ns.
set fill_share 0.002

# Fill stays this far beyond its spacing from the die edge, so that a
# wire of the level above may run along a block's edge at its own
# minimum spacing.
set fill_edge_space 0.5
array set fill_layer_numbers {
    Metal1 8 Metal2 10 Metal3 30 Metal4 50 Metal5 67 TopMetal1 126 TopMetal2 134
}

# Layout stream
# The SRAM's layout holds placeholder cells that are empty on purpose.
set layer_tech  $platform_dir/sg13g2.lyt
set cell_gds    $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds    $platform_dir/gds/$sram_cell.gds
set empty_cells {^RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$}
