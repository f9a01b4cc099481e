# Clock tree

source flow/common.tcl
source flow/stages.tcl

read_db $build/7_place_detail.odb
read_corner_libs
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
tool_hook before_repair

# Buffer the output ports
# Every output port gets a buffer of its own between it and the logic
# behind it, as sign-off asks.
buffer_ports -outputs
detailed_placement

# Gather the clock root
# The root mux and the gates behind it must stand together beside the
# clock pin, so that the related clocks share one short root. A cell
# that placement pulled away is moved back under the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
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
            }
        }
    }
}
if {$moved > 0} {
    detailed_placement
    check_placement -verbose
    puts "cts: moved $moved cells of the clock root to their pin"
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
# The top drives every clock port of a level at the same instant, so a
# tree that reaches its registers early gets buffers at its root until
# its mean arrival at the slow corner is within half a buffer of the
# reference clock's. The buffers are kept out of later repairs.
foreach {clock reference} $tree_alignment {
    set target [mean_clock_arrival $reference slow]
    set net [[$block findBTerm $clock] getNet]
    set count 0
    while {[mean_clock_arrival $clock slow] < $target - $alignment_tolerance && $count < 8} {
        lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
        set name ${clock}_align_$count
        set buffer [insert_buffer -net [$net getName] -buffer_cell $alignment_buffer \
            -buffer_name $name -net_name $name -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
        set_dont_touch $buffer
        estimate_parasitics -placement
        incr count
    }
    puts [format "cts: %s delayed by %d buffers, mean arrival %.3f ns against %.3f ns of %s" \
        $clock $count [mean_clock_arrival $clock slow] $target $reference]
}
report_corner_clocks 8_cts

# Delay early clock pins of the blocks
# The tree balances each block's registers by the insertion that its
# timing view gives, but the fill hop between neighbouring blocks needs
# their clock pins themselves within block_pin_spread. A pin that comes
# early at the slow corner gets buffers ahead of it until it is within
# half that spread of the latest pin of its name. A buffer that would
# leave the pin further off, now late, is taken out again.
foreach pin_name $block_clock_pins {
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm $pin_name] ne "NULL"} {
            lappend pins [$inst getName]/$pin_name
        }
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    foreach pin $pins {
        set count 0
        set gap [expr {$latest - [get_property [get_pins $pin] arrival_max_rise]}]
        while {$gap > $block_pin_spread / 2 && $count < 4} {
            set box [[$block findITerm $pin] getBBox]
            set name [string map {/ _} $pin]_delay_$count
            set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $alignment_buffer \
                -buffer_name $name -net_name $name \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]]
            estimate_parasitics -placement
            set late [expr {[get_property [get_pins $pin] arrival_max_rise] - $latest}]
            if {$late > $gap} {
                remove_buffers $buffer
                estimate_parasitics -placement
                break
            }
            set_dont_touch $buffer
            set gap [expr {-$late}]
            incr count
        }
        puts [format "cts: %s delayed by %d buffers to %.3f ns, the latest is %.3f ns" \
            $pin $count [get_property [get_pins $pin] arrival_max_rise] $latest]
    }
}
if {[llength $block_clock_pins] > 0} {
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
