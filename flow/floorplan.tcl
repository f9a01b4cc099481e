# Floorplan

source flow/common.tcl

# Read the netlist and constraints
read_lefs
read_libs slow
read_verilog $build/1_synth.v
link_design $design
read_constraints

# Stop on untimed endpoints
check_constraints $build/2_floorplan_setup.rpt

# Die, core and rows
set core_bottom [lindex $core_margin 0]
set core_top    [lindex $core_margin 1]
set core_left   [lindex $core_margin 2]
set core_right  [lindex $core_margin 3]
set die_width  [expr {$core_left + $core_width + $core_right}]
set die_height [expr {$core_bottom + $core_height + $core_top}]
set core_x1 [expr {$core_left + $core_width}]
set core_y1 [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_x1 $core_y1]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
    $die_width $die_height $core_width $core_height]

# Routing tracks
foreach {layer x_pitch y_pitch x_offset y_offset} $tracks {
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Snap a length up to whole rows
proc whole_rows {length} {
    return [expr {ceil($length / $::row_height - 1e-6) * $::row_height}]
}

# SRAM column
if {[info exists sram_column]} {
    set y $core_bottom
    set index 0
    foreach entry $sram_column {
        lassign $entry pattern orient
        set inst [find_macro $pattern]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orient -exact
        puts [format "floorplan: %s %s at %.2f %.2f" [$inst getName] $orient $core_left $y]

        # A channel follows the lower SRAM of each pair, a gap the upper one
        if {$index % 2 == 0} {
            set y [expr {$core_bottom + [whole_rows [expr {$y - $core_bottom + $height + $sram_channel}]]}]
        } else {
            set y [expr {$core_bottom + [whole_rows [expr {$y - $core_bottom + $height + $sram_pair_gap}]]}]
        }
        incr index
    }
}

# Lane row
# The row starts across a halo from the fill column, where there is one.
if {[info exists lane_row]} {
    set lane_row_x $core_left
    if {[info exists column_width]} {
        set lane_row_x [expr {$core_left + $column_width + $macro_halo}]
    }
    set x $lane_row_x
    foreach entry $lane_row {
        lassign $entry pattern orient
        set inst [find_macro $pattern]
        place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient -exact
        puts [format "floorplan: %s %s at %.2f %.2f" [$inst getName] $orient $x $core_bottom]
        set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $lane_channel}]
    }
}

# Check the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
for {set i 0} {$i < [llength $macros]} {incr i} {
    set inst [lindex $macros $i]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "floorplan: [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
puts "floorplan: [llength $macros] macros placed inside the core without overlap"

# Halos around the macros
# Cut rows and a placement blockage keep every cell clear of a macro by
# the halo, which leaves room for the wires to its pins. The kit needs
# no well taps, so no tap cells follow.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    create_blockage -region [list \
        [expr {max([$box xMin] - $halo, [$core xMin]) / double($dbu)}] \
        [expr {max([$box yMin] - $halo, [$core yMin]) / double($dbu)}] \
        [expr {min([$box xMax] + $halo, [$core xMax]) / double($dbu)}] \
        [expr {min([$box yMax] + $halo, [$core yMax]) / double($dbu)}]]
}

# Lane row keep-out
# The channels between lanes carry only the fill bus from one lane's
# output registers to the next lane's input registers, so they stay free
# of cells. Repair buffers would otherwise fill them and pull wires over
# the lanes.
if {[info exists lane_row]} {
    set row_top [$core yMin]
    foreach inst $macros {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax] + round($macro_halo * $dbu))}]
    }
    create_blockage -region [list [expr {max($core_left, $lane_row_x - $macro_halo)}] $core_bottom \
        $core_x1 [expr {$row_top / double($dbu)}]]
}

# Regions of the fill column
# A region holds the cells of a unit in the column west of the lane row,
# level with the lane pins that the unit feeds, and reaches a given
# height above them for the unit's other cells. Legalizing keeps every
# other cell out of it.
if {[info exists column_regions]} {
    foreach entry $column_regions {
        lassign $entry name patterns lane pin_pattern above
        set lane_inst [find_macro $lane]
        set lowest [$core yMax]
        set highest [$core yMin]
        foreach iterm [$lane_inst getITerms] {
            if {[string match $pin_pattern [[$iterm getMTerm] getName]]} {
                set lowest [expr {min($lowest, [[$iterm getBBox] yMin])}]
                set highest [expr {max($highest, [[$iterm getBBox] yMax])}]
            }
        }
        set bottom [expr {$core_bottom + floor(($lowest / double($dbu) - $core_bottom) / $row_height) * $row_height}]
        set top [expr {min([$core yMax] / double($dbu),
            $core_bottom + [whole_rows [expr {$highest / double($dbu) + $above - $core_bottom}]])}]
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [$core xMin] [expr {round($bottom * $dbu)}] \
            [expr {round(($core_left + $column_width) * $dbu)}] [expr {round($top * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        if {$members == 0} {
            error "floorplan: no cell matches the region $name"
        }
        puts [format "floorplan: region %s holds %d cells in the column from %.2f to %.2f um" $name $members $bottom $top]
    }
}

# Order ports by the name that follows the group's prefix, bits by index
proc ports_in_order {pattern} {
    set prefix [lindex [split $pattern *] 0]
    set keyed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
            set rest [string range $name [string length $prefix] end]
            set index 0
            regexp {^(.*)\[([0-9]+)\]$} $rest -> rest index
            lappend keyed [list $rest $index $name]
        }
    }
    set ordered {}
    foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Spread ports over a share of one die edge, alternating layers
proc place_edge_pins {edge start end patterns} {
    global die_width die_height
    set ports {}
    foreach pattern $patterns {
        lappend ports {*}[ports_in_order $pattern]
    }
    if {[llength $ports] == 0} {
        error "floorplan: no port matches $patterns"
    }
    if {$edge in {north south}} {
        set layers $::north_layers
        set length $die_width
        set track 0.48
    } else {
        set layers $::side_layers
        set length $die_height
        set track 0.42
    }
    set first [expr {$start * $length}]
    set step [expr {($end - $start) * $length / [llength $ports]}]
    if {$step < $track} {
        error "floorplan: [llength $ports] pins do not fit on the $edge edge"
    }
    set index 0
    foreach port $ports {
        set along [expr {round(($first + $index * $step) / $track) * $track}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north {set location [list $along $die_height]}
            south {set location [list $along 0]}
            west  {set location [list 0 $along]}
            east  {set location [list $die_width $along]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %d pins on the %s edge from %.1f to %.1f um" \
        [llength $ports] $edge $first [expr {$first + ($index - 1) * $step}]]
}

# Place ports level with the pins of a placed macro, on one side edge
# A port named PORT_PREFIX+rest faces the macro pin MACRO_PREFIX+rest.
proc place_facing_pins {edge macro port_prefix macro_prefix patterns} {
    global die_width
    set inst [find_macro $macro]
    set index 0
    foreach pattern $patterns {
        foreach port [ports_in_order $pattern] {
            set pin $macro_prefix[string range $port [string length $port_prefix] end]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "floorplan: [$inst getName] has no pin $pin to face $port"
            }
            set box [$iterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$::block getDbUnitsPerMicron]}]
            set layer [lindex $::side_layers [expr {$index % [llength $::side_layers]}]]
            set x [expr {$edge eq "west" ? 0 : $die_width}]
            place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
            incr index
        }
    }
    puts "floorplan: $index pins on the $edge edge level with [$inst getName]"
}

# Pins
foreach group $pin_groups {
    if {[lindex $group 1] eq "facing"} {
        place_facing_pins [lindex $group 0] {*}[lrange $group 2 end]
    } else {
        place_edge_pins {*}$group
    }
}

# Check that every port has a placed pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
puts "floorplan: wrote $build/2_floorplan.odb"
