# Detailed placement

source flow/common.tcl

read_db $build/6_scan_stitch.odb
read_libs slow
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Stop on untimed endpoints now that the scan ports are in use
check_constraints $build/7_place_detail_setup.rpt

# Scan enable tree
# Functional constraints hold scan_en at 0, so repair may leave its net
# alone. Wherever the port still drives more than scan_en_fanout loads,
# a tree is built here bottom up: each buffer drives loads that lie next
# to each other and sits on the middle one, which is always on a row.
set enable_net [[$block findBTerm $scan_enable] getNet]
set buffer_master [$db findMaster $scan_en_buffer]
set level 0
while {1} {
    set loads {}
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set row [expr {int($y / (20.0 * [$block getDbUnitsPerMicron]))}]
            lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $iterm $x $y]
        }
    }
    if {[llength $loads] <= $scan_en_fanout} {
        break
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set made 0
    for {set first 0} {$first < [llength $loads]} {incr first $scan_en_fanout} {
        set group [lrange $loads $first [expr {$first + $scan_en_fanout - 1}]]
        set name "scan_en_tree_${level}_$made"
        set net [odb::dbNet_create $block ${name}_out]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm X] connect $net
        set middle [lindex $group [expr {[llength $group] / 2}]]
        $buffer setLocation [lindex $middle 3] [lindex $middle 4]
        $buffer setPlacementStatus PLACED
        incr made
    }
    puts "place: scan enable tree level $level has $made buffers"
    incr level
}

# Nets and cells take different names, which a netlist needs.
# One root buffer beside the port, so that the port's own net stays
# short: repairs leave the net of a port under case analysis as it is,
# and may then buffer everything behind the root.
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
if {[llength $loads] > 1} {
    set name "scan_en_tree_root"
    set net [odb::dbNet_create $block ${name}_out]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm X] connect $net
    set pin_box [[lindex [[$block findBTerm $scan_enable] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    $buffer setLocation \
        [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - $width)}] \
        [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $height)}]
    $buffer setPlacementStatus PLACED
    puts "place: scan enable root buffer beside the port, [llength $loads] loads"
}
global_connect

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
join_regions
detailed_placement
check_placement -verbose
puts "place: placement is legal"

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock > $build/7_place_detail_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock > $build/7_place_detail_hold_paths.rpt
set summary [open $build/7_place_detail_timing.rpt w]
puts $summary [format "%-10s %10s %10s %10s" clock setup_wns setup_tns hold_wns]
foreach clock [all_clocks] {
    set name [get_property $clock full_name]
    set failing [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -slack_max 0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set row [list $name]
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $name]
        lappend row [expr {[llength $paths] > 0 ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $summary [format "%-10s %10s %10.3f %10s" [lindex $row 0] [lindex $row 1] $tns [lindex $row 2]]
    puts "place: $name setup slack [lindex $row 1] ns, total [format %.3f $tns] ns, hold slack [lindex $row 2] ns"
}
close $summary
report_wns
report_tns

write_db $build/7_place_detail.odb
write_def $build/7_place_detail.def
write_verilog $build/7_place_detail.v
puts "place: wrote $build/7_place_detail.odb"
