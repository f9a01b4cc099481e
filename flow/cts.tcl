# Clock tree

source flow/common.tcl
source flow/stages.tcl

read_db $build/7_place_detail.odb
read_corner_libs
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
tool_hook before_repair

# Buffer the ports
# The ports that port_buffers selects get a buffer of their own between
# them and the logic behind them, as sign-off asks of every port. The
# command leaves out the reset inputs, so those get theirs by name, kept
# out of later repairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
buffer_ports {*}$port_buffers
foreach port $reset_ports {
    set net [[$block findBTerm $port] getNet]
    set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $reset_port_buffer \
        -buffer_name ${port}_buffer -net_name ${port}_buffered]
}

# Make delay cells of the port buffers that hold needs
# A port of port_delay_cells whose paths need hold delay at this level
# or the next gets the named delay cell as its buffer, which then does
# the work of hold cells that repair would add behind it.
set swapped 0
foreach {pattern cell} $port_delay_cells {
    set master [[ord::get_db] findMaster $cell]
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [set net [$bterm getNet]] eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(input|output)\d+$} [$inst getName]]} {
                $inst swapMaster $master
                incr swapped
            }
        }
    }
}
puts "cts: $swapped port buffers made delay cells"
join_regions
detailed_placement

# Gather the clock roots
# Each root mux and the gates behind it must stand together beside their
# clock pin, so that the related clocks share one short root. A cell that
# placement pulled away is moved back under the pin. The root cells are
# then fixed, because later repairs move cells along late paths, and
# they pulled the fill gate back 2.2 mm west to the fill port in a trial.
set moved 0
set root_cells {}
foreach {pin patterns} $clock_root {
    set pin_box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)
                                   + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
                puts [format "cts: %s is %.1f um from %s" [$inst getName] $distance $pin]
                if {$distance > $clock_root_reach} {
                    $inst setLocation $pin_x [expr {min($pin_y, [[$block getCoreArea] yMax] - [$box getDY])}]
                    incr moved
                }
                lappend root_cells $inst
            }
        }
    }
}
if {$moved > 0} {
    join_regions
    detailed_placement
    check_placement -verbose
    puts "cts: moved $moved cells of the clock roots to their pins"
}
foreach inst $root_cells {
    $inst setPlacementStatus FIRM
}

# Build the trees
# One tree grows from each clock root. Branches behind the storage clock
# gates are balanced against the free ones, and blocks' clock pins by
# the insertion that their timing views give.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}[tool_options clock_tree_synthesis]
report_cts -out_file $build/8_cts_tree.rpt

# Time with the tree
read_tree_constraints
estimate_parasitics -placement

# Delay early trees to their reference clock
# A tree that reaches its registers early gets buffers at its root until
# its mean arrival at the slow corner is within the tolerance of the
# reference clock's. The root is the clock port, or the output of the
# named root cell. The buffers are kept out of later repairs.
foreach {clock reference root} $tree_alignment {
    set target [mean_clock_arrival $reference slow]
    if {$root eq ""} {
        set net [[$block findBTerm $clock] getNet]
    } else {
        set root_cell [$block findInst $root]
        if {$root_cell eq "NULL"} {
            error "cts: no root cell $root for $clock"
        }
        foreach iterm [$root_cell getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    set buffers {}
    while {[mean_clock_arrival $clock slow] < $target - $alignment_tolerance && [llength $buffers] < $alignment_limit} {
        lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
        set name ${clock}_align_[llength $buffers]
        lappend buffers [insert_buffer -net [$net getName] -buffer_cell $alignment_buffer \
            -buffer_name $name -net_name $name -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
        estimate_parasitics -placement
    }
    foreach buffer $buffers {
        set_dont_touch $buffer
    }
    set count [llength $buffers]
    puts [format "cts: %s delayed by %d buffers, mean arrival %.3f ns against %.3f ns of %s" \
        $clock $count [mean_clock_arrival $clock slow] $target $reference]
}
report_corner_clocks 8_cts

# Widest spread of the arrivals at some clock pins, late at the slow
# corner or early at the fast one, and the earliest pin at the slow corner
proc pin_spread {pins} {
    set late [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    set early [lmap pin $pins {get_property [get_pins $pin] arrival_min_rise}]
    set first [tcl::mathfunc::min {*}$late]
    set spread [expr {max([tcl::mathfunc::max {*}$late] - $first,
                          [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
    return [list $spread [lindex $pins [lsearch -exact -real $late $first]]]
}

# Put a buffer of one cell ahead of a block's clock pin, beside the pin
proc delay_pin {pin cell name} {
    set box [[[ord::get_db_block] findITerm $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -buffer_name $name -net_name $name \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + $::macro_halo}]]]
    estimate_parasitics -placement
    return $buffer
}

# Delay early clock pins of the blocks
# The tree balances each block's registers by the insertion that its
# timing view gives, but the fill hop between neighbouring blocks needs
# their clock pins themselves within block_pin_spread. While the pins of
# one name lie more than half that spread apart, the earliest gets a
# buffer ahead of it. One buffer delays a pin by about the whole spread,
# so each cell of block_pin_cells is tried in turn and the one that
# brings the pins closest stays. Where none brings them closer, the pins
# stay as they are.
foreach pin_name $block_clock_pins {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm $pin_name] ne "NULL"} {
            lappend pins [$inst getName]/$pin_name
        }
    }
    set count 0
    lassign [pin_spread $pins] spread earliest
    while {$spread > $block_pin_spread / 2 && $count < 2 * [llength $pins]} {
        set name [string map {/ _} $earliest]_delay_$count
        set best_cell {}
        set best $spread
        foreach cell $block_pin_cells {
            set trial [delay_pin $earliest $cell ${name}_$cell]
            set after [lindex [pin_spread $pins] 0]
            remove_buffers $trial
            estimate_parasitics -placement
            if {$after < $best} {
                set best $after
                set best_cell $cell
            }
        }
        if {$best_cell eq ""} {
            break
        }
        set_dont_touch [delay_pin $earliest $best_cell $name]
        set delayed $earliest
        lassign [pin_spread $pins] spread earliest
        puts [format "cts: %s delayed by %s, the pins now lie %.3f ns apart" $delayed $best_cell $spread]
        incr count
    }
    puts [format "cts: %d buffers ahead of the %s pins, which lie %.3f ns apart" $count $pin_name $spread]
}
if {[llength $block_clock_pins] > 0} {
    join_regions
    detailed_placement
}

# Check that the blocks' clock pins see one arrival
set spread [report_block_clock_pins 8_cts]
if {$spread > $block_pin_spread} {
    error [format "cts: the blocks' clock pins lie %.3f ns apart, over %.3f ns" $spread $block_pin_spread]
}

# Repair setup, then hold with a margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement -verbose
puts "cts: placement is legal"

estimate_parasitics -placement
report_corner_timing 8_cts
report_wns
report_tns
report_worst_slack -min

write_db $build/8_cts.odb
write_def $build/8_cts.def
puts "cts: wrote $build/8_cts.odb"
