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
