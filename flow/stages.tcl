# Steps shared by the later stages

# Read the timing views of every repair corner, each under its own name
proc read_corner_libs {} {
    define_corners {*}$::repair_corners
    foreach corner $::repair_corners {
        read_liberty -corner $corner $::cell_lib($corner)
        read_liberty -corner $corner $::sram_lib($corner)
        foreach {block_corner lib} $::block_libs {
            if {$block_corner eq $corner} {
                read_liberty -corner $corner $lib
            }
        }
    }
}

# Time the other modes beside the functional one
# The functional constraints stand in the mode func, which must be named
# before they are read. Each mode in the level's repair_modes then gets a
# scene at every repair corner, named CORNER_MODE, and its own
# constraints from the file beside the functional ones, so that repair
# sees hold between clocks that only that mode relates: in shift mode
# scan_clk drives pclk's registers and the search clocks' alike. Commands
# that name no scene keep timing the functional mode's first one.
proc read_repair_modes {} {
    foreach mode $::repair_modes {
        set_mode $mode
        foreach corner $::repair_corners {
            set libs [list $::cell_lib($corner) $::sram_lib($corner)]
            foreach {block_corner lib} $::block_libs {
                if {$block_corner eq $corner} {
                    lappend libs $lib
                }
            }
            define_scene ${corner}_$mode -mode $mode -liberty $libs
        }
        read_sdc [file join [file dirname $::env(SDC)] $::env(LEVEL).$mode.sdc]
        source $::rc_script
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Read the constraints again once the tree is built
# The port budgets then count from the mean clock arrival at the
# registers, which the constraints find only with ::clock_tree_built set.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# Write setup and hold slack by clock and corner, and print it
proc report_corner_timing {stage} {
    set summary [open $::build/${stage}_timing.rpt w]
    puts $summary [format "%-10s %-6s %10s %10s %10s %10s" clock corner setup_wns setup_tns hold_wns hold_tns]
    foreach clock [all_clocks] {
        set name [get_property $clock full_name]
        foreach corner $::repair_corners {
            set row {}
            foreach delay {max min} {
                set worst [find_timing_paths -path_delay $delay -path_group $name -scenes $corner -group_path_count 1]
                set failing [find_timing_paths -path_delay $delay -path_group $name -scenes $corner \
                    -group_path_count 100000 -slack_max 0]
                set total 0.0
                foreach path $failing {
                    set total [expr {$total + [get_property $path slack]}]
                }
                if {[llength $worst] > 0} {
                    lappend row [format %.3f [get_property [lindex $worst 0] slack]] [format %.3f $total]
                } else {
                    lappend row none 0.000
                }
            }
            lassign $row setup_wns setup_tns hold_wns hold_tns
            puts $summary [format "%-10s %-6s %10s %10s %10s %10s" $name $corner $setup_wns $setup_tns $hold_wns $hold_tns]
            puts "$stage: $name at $corner: setup $setup_wns ns (total $setup_tns), hold $hold_wns ns (total $hold_tns)"
        }
    }
    close $summary
    report_checks -path_delay max -group_path_count 5 -format full_clock > $::build/${stage}_setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock > $::build/${stage}_hold_paths.rpt
}

# Write the clock latency and skew of every clock at every corner
proc report_corner_clocks {stage} {
    set report [open $::build/${stage}_clocks.rpt w]
    foreach corner $::repair_corners {
        with_output_to_variable latency {report_clock_latency -scenes $corner}
        with_output_to_variable setup_skew {report_clock_skew -scenes $corner}
        with_output_to_variable hold_skew {report_clock_skew -hold -scenes $corner}
        puts $report "Corner $corner\n\n$latency\n$setup_skew\n$hold_skew"
        puts "$stage: clock latency at $corner\n$latency"
    }
    close $report
}

# Write the clock arrival at every block's clock pins, late at the slow
# corner and early at the fast one, and return the widest spread of one
# pin between the blocks
proc report_block_clock_pins {stage} {
    set report [open $::build/${stage}_block_clocks.rpt w]
    puts $report [format "%-24s %10s %10s" pin slow_late fast_early]
    set widest 0.0
    foreach pin_name $::block_clock_pins {
        set late {}
        set early {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock] && [$inst findITerm $pin_name] ne "NULL"} {
                set pin [get_pins [$inst getName]/$pin_name]
                lappend late [get_property $pin arrival_max_rise]
                lappend early [get_property $pin arrival_min_rise]
                puts $report [format "%-24s %10.3f %10.3f" [$inst getName]/$pin_name [lindex $late end] [lindex $early end]]
            }
        }
        foreach arrivals [list $late $early] {
            set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            set widest [expr {max($widest, $spread)}]
        }
        puts [format "%s: %s of the blocks from %.3f to %.3f ns late at slow, %.3f to %.3f ns early at fast" $stage $pin_name \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
    close $report
    return $widest
}

# Write the technology and LEF views of the layout, and the drawn
# layouts of its cells, for the layout stream and the congestion map
proc write_layout_list {file} {
    set list [open $file w]
    puts $list "tech $::layer_tech"
    foreach lef [list $::tech_lef $::cell_lef $::sram_lef {*}$::block_lefs] {
        puts $list "lef $lef"
    }
    foreach gds [list $::cell_gds $::sram_gds {*}$::block_gds] {
        puts $list "gds $gds"
    }
    puts $list "empty $::empty_cells"
    close $list
}

# Write the metal fill rules of the level's fill layers
proc write_fill_rules {file} {
    set entries {}
    foreach layer $::fill_layers {
        if {[string match TopMetal* $layer]} {
            set sizes $::top_metal_fill_sizes
            set space $::top_metal_fill_space
            set keep $::top_metal_fill_keep
            set shapes {}
            foreach size $sizes {
                lappend shapes [list $size $size]
            }
        } else {
            set shapes $::metal_fill_shapes
            set space $::metal_fill_space
            set keep $::metal_fill_space
        }
        set outline [expr {$keep + $::fill_edge_space}]
        set widths {}
        set heights {}
        foreach shape $shapes {
            lappend widths [lindex $shape 0]
            lappend heights [lindex $shape 1]
        }
        lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": %s, "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
            $layer $::fill_layer_numbers($layer) $layer $outline [join $widths ", "] [join $heights ", "] $space $keep]
    }
    set channel [open $file w]
    puts $channel "{\"layers\": {[join $entries {, }]}}"
    close $channel
}

# Keep fill away from the wires of paths near their setup limit
# Returns the fill obstructions, which the caller removes after the fill.
proc spare_critical_wires {guard spare adjacent} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 4 -slack_max $guard]
    set net_names [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
                dict set net_names [get_full_name $net] 1
            }
        }
    }

    set layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers $layer
        }
    }

    set obstructions {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach name [dict keys $net_names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set level [lsearch $layers [$shape getTechLayer]]
            foreach neighbour [list [expr {$level - 1}] $level [expr {$level + 1}]] {
                if {$neighbour < 0 || $neighbour >= [llength $layers]} {
                    continue
                }
                set margin [expr {round(($neighbour == $level ? $spare : $adjacent) * $dbu)}]
                set obstruction [odb::dbObstruction_create $block [lindex $layers $neighbour] \
                    [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
                $obstruction setFillObstruction
                lappend obstructions $obstruction
            }
        }
    }
    puts "fill: [llength $paths] paths within $guard ns of setup, [dict size $net_names] nets spared"
    return $obstructions
}

# Put decap cells into the gaps left after routing, clear of Metal1 wires
# The router's checker can't see a decap cell's inner Metal1, which
# breaks M1.b beside the router's own Metal1, so a decap cell within
# margin um of a routed Metal1 shape is taken out again.
proc place_decaps_clear_of_metal1 {margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin_dbu [expr {round($margin * $dbu)}]
    set metal1 [[[ord::get_db] getTech] findLayer Metal1]

    set existing [dict create]
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
    }

    # Index the routed Metal1 shapes and Metal1 via pads by row
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set wires [dict create]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [$via getBottomLayer] ne $metal1} {
                    continue
                }
            } elseif {[$shape getTechLayer] ne $metal1} {
                continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set low [expr {([$shape yMin] - $margin_dbu) / $row_height}]
            set high [expr {([$shape yMax] + $margin_dbu) / $row_height}]
            for {set row $low} {$row <= $high} {incr row} {
                dict lappend wires $row $box
            }
        }
    }

    filler_placement [concat $::decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
    set placed 0
    set removed 0
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]]} {
            continue
        }
        if {[lsearch -exact $::decap_cells [[$inst getMaster] getName]] < 0} {
            odb::dbInst_destroy $inst
            continue
        }
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $margin_dbu}]
        set y1 [expr {[$box yMin] - $margin_dbu}]
        set x2 [expr {[$box xMax] + $margin_dbu}]
        set y2 [expr {[$box yMax] + $margin_dbu}]
        set clear 1
        set row [expr {([$box yMin] + [$box yMax]) / 2 / $row_height}]
        if {[dict exists $wires $row]} {
            foreach wire_box [dict get $wires $row] {
                lassign $wire_box wx1 wy1 wx2 wy2
                if {$wx1 < $x2 && $wx2 > $x1 && $wy1 < $y2 && $wy2 > $y1} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            incr placed
        } else {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "decaps: $placed placed after routing, $removed left out beside Metal1 wires"
}

# Put a buffer of one cell ahead of a block's clock pin, beside the pin
proc delay_block_pin {pin cell name} {
    set box [[[ord::get_db_block] findITerm $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name $name -net_name $name \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + $::macro_halo}]]]
}
