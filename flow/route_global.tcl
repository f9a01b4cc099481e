# Global routing

source flow/common.tcl
source flow/stages.tcl

read_db $build/8_cts.odb
read_corner_libs
read_tree_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Antenna cells at the blocks' inputs
# The kit's strict antenna deck counts only a diode that the low layers
# join. A block input of antenna_blocks whose net spans more than
# antenna_pin_span um (half the perimeter of its pins' box) gets an
# antenna cell beside the pin before routing: the lanes' abstract gives
# each input a small gate area, and sign-off's check found the long
# configuration and scan nets across the strip over the ratio where the
# router's repair alone served (7 nets in a trial). Shorter nets and the
# block outputs, whose drivers' diffusion the abstract gives, are left to
# the router's repair after global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set antenna_count 0

# Put one antenna cell on a net at a place, for legalizing later
proc add_antenna_cell {net x y} {
    set name "block_antenna_$::antenna_count"
    set inst [odb::dbInst_create $::block $::antenna_master $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::antenna_count
}

# Half the perimeter of the box of a net's pins, in um
proc net_span {net} {
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] \
        [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    return [expr {($x1 - $x0 + $y1 - $y0) / double($::dbu)}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $antenna_blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set level_driven [expr {[llength [$net getBTerms]] > 0}]
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock]} {
                set level_driven 1
            }
        }
        if {!$level_driven || [net_span $net] <= $antenna_pin_span} {
            continue
        }
        set box [$iterm getBBox]
        add_antenna_cell $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
# Antenna cells at the level's own outputs
# A net from one lane's output to the next lane's input has no cell at
# the top, so the lane gives each such output an antenna cell beside its
# pin, on a wire that the top's check sees at the pin's own layer.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set port [$bterm getName]
    foreach pattern $antenna_outputs {
        if {[string match $pattern $port]} {
            set box [$bterm getBBox]
            add_antenna_cell [$bterm getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            break
        }
    }
}

if {$antenna_count > 0} {
    global_connect
    join_regions
    detailed_placement
    check_placement -verbose
}
puts "route global: $antenna_count antenna cells at the blocks' inputs and the level's outputs"

# Cut the capacity of each layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# A route that overflows is routed once more with the overflow allowed,
# so that the congestion map can draw it, and then stops the stage
# before detailed routing.
set congestion $build/9_route_global_congestion.rpt
write_layout_list $build/9_route_global_layouts.txt
if {[catch {global_route -congestion_report_file $congestion} message]} {
    puts "route global: $message"
    global_route -allow_congestion -congestion_report_file $congestion
    write_def $build/9_route_global.def
    error "route global: the route overflows (see $congestion)"
}
puts "route global: no overflow"

# Repair antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin

# Repair timing on the global routes
global_route -start_incremental
estimate_parasitics -global_routing

# Align the blocks' registers with the level's own
# The tree is balanced on estimated wires. On the global routes the
# level's long branches reach its registers later than the short ones
# reach the blocks' clock pins, 0.4 ns at the slow corner in a trial,
# and the hold repair then paid for that on every block output. A block
# register clocks at its pin's arrival plus the insertion that the
# block's timing view gives. While the blocks' registers of a clock lead
# the level's own by more than block_align_tolerance, every block pin of
# that clock gets the cell of block_align_cells that brings them
# closest, beside the pin.
proc view_insertion {lib pin} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "route global: $lib has no pin $pin"
    }
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"} $text -> values]} {
            error "route global: $lib gives no $kind for $pin"
        }
        lappend times [lindex [split $values ,] $::block_align_slew_index]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 6 [get_pins $pin]}
    if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "route global: no rising arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc block_lead {clock pins insertion} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [slow_arrival $pin] + $insertion}]
    }
    return [expr {[mean_clock_arrival $clock slow] - $sum / [llength $pins]}]
}

foreach {pin_name clock} $block_align_clocks {
    set block_view [dict get $block_libs slow]
    set insertion [view_insertion $block_view $pin_name]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm $pin_name] ne "NULL"} {
            lappend pins [$inst getName]/$pin_name
        }
    }
    set lead [block_lead $clock $pins $insertion]
    puts [format "route global: the blocks' %s registers lead the level's by %.3f ns" $pin_name $lead]
    for {set round 0} {$lead > $block_align_tolerance && $round < 4} {incr round} {
        set best_cell {}
        set best [expr {abs($lead)}]
        foreach cell $block_align_cells {
            set trial {}
            foreach pin $pins {
                lappend trial [delay_block_pin $pin $cell [string map {/ _} $pin]_trial_$cell]
            }
            estimate_parasitics -global_routing
            set after [expr {abs([block_lead $clock $pins $insertion])}]
            remove_buffers {*}$trial
            estimate_parasitics -global_routing
            if {$after < $best} {
                set best $after
                set best_cell $cell
            }
        }
        if {$best_cell eq ""} {
            break
        }
        foreach pin $pins {
            set_dont_touch [delay_block_pin $pin $best_cell [string map {/ _} $pin]_align_$round]
        }
        estimate_parasitics -global_routing
        set lead [block_lead $clock $pins $insertion]
        puts [format "route global: %s pins delayed by %s, the blocks' registers now lead by %.3f ns" $pin_name $best_cell $lead]
    }
}
repair_design -cap_margin $design_margin -slew_margin $design_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_corner_timing 9_route_global
report_wns
report_tns
report_worst_slack -min

write_db $build/9_route_global.odb
write_def $build/9_route_global.def
puts "route global: wrote $build/9_route_global.odb"
