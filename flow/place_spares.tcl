# Tie cells and spare cells

source flow/common.tcl

read_db $build/5_place_global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Orientation of the rows by height
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Place a cell at the site and row nearest a point in dbu
proc place_near {inst x y} {
    set core $::core
    set width [[$inst getMaster] getWidth]
    set column [expr {round(double($x - [$core xMin]) / $::site_width)}]
    set row [expr {round(double($y - [$core yMin]) / $::row_height)}]
    set x [expr {min(max([$core xMin] + $column * $::site_width, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$core yMin] + $row * $::row_height, [$core yMin]), [$core yMax] - $::row_height)}]
    set orient R0
    if {[dict exists $::row_orient $y]} {
        set orient [dict get $::row_orient $y]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Output pin of a cell
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Centre of a pin in dbu
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut located items {x y ...} into groups of at most limit that span at
# most span dbu, half the perimeter of their box
# A group over the limit is halved across the longer side of its box,
# with the counts on each side in whole groups, so that neighbours stay
# together in the fewest groups. A group within the limit that spans too
# far, such as pins on two SRAM edges across a macro, is cut at its
# widest gap.
proc split_groups {items limit span} {
    set count [llength $items]
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $limit && ($width + $height <= $span || $count == 1)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    if {$count > $limit} {
        set groups [expr {($count + $limit - 1) / $limit}]
        set cut [expr {($count * ($groups / 2) + $groups - 1) / $groups}]
    } else {
        set cut 1
        set widest -1
        for {set i 1} {$i < $count} {incr i} {
            set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
            if {$gap > $widest} {
                set cut $i
                set widest $gap
            }
        }
    }
    return [concat \
        [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
        [split_groups [lrange $sorted $cut end] $limit $span]]
}

# Make a tie cell and its net for a group of pins, beside their centre
# Each item is {x y iterm}. The net is kept from repair, which would
# otherwise buffer it again.
proc make_tie {name master items group} {
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_out]
    [output_of $inst] connect $net
    set x 0
    set y 0
    foreach item $items {
        lassign $item pin_x pin_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $pin_x
        incr y $pin_y
    }
    place_near $inst [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    $net setDoNotTouch 1
    return $inst
}

# Stop on a name that is already taken
proc check_free_name {name} {
    if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL" ||
        [$::block findNet ${name}_out] ne "NULL"} {
        error "place spares: the name $name is already taken"
    }
}

lassign $tie_cells tie_low_name tie_high_name
set tie_master(0) [$db findMaster $tie_low_name]
set tie_master(1) [$db findMaster $tie_high_name]
set tie_kind(0) lo
set tie_kind(1) hi

# Follow every tie cell through the buffers and inverters behind it
# Global placement buffers the tie nets as it does any net. Each pin
# that a tie cell reaches is tied low or high by the inverters on its
# way. A tree that reaches a port is left as it is.
set ties {}
set tree_cells {}
set tree_nets {}
set leaves {}
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $tie_cells} {
        continue
    }
    set value [expr {$master eq $tie_high_name}]
    set cells {}
    set nets {}
    set pins {}
    set port 0
    set queue [list [list [[output_of $inst] getNet] $value]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net value
        if {$net eq "NULL"} {
            continue
        }
        lappend nets $net
        if {[llength [$net getBTerms]] > 0} {
            set port 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_master [[$load getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate\w*)_} $load_master]} {
                lappend cells $load
                lappend queue [list [[output_of $load] getNet] $value]
            } elseif {[regexp {^sg13g2_inv_} $load_master]} {
                lappend cells $load
                lappend queue [list [[output_of $load] getNet] [expr {!$value}]]
            } else {
                lappend pins [list $iterm $value]
            }
        }
    }
    if {$port} {
        incr kept
        continue
    }
    lappend ties $inst
    lappend tree_cells {*}$cells
    lappend tree_nets {*}$nets
    lappend leaves {*}$pins
}
set low_pins 0
foreach leaf $leaves {
    if {[lindex $leaf 1] == 0} {
        incr low_pins
    }
}
puts [format "place spares: %d tie cells drive %d pins (%d low, %d high) over %d nets through %d buffers and inverters, %d tie cells on ports kept" \
    [llength $ties] [llength $leaves] $low_pins [expr {[llength $leaves] - $low_pins}] \
    [llength $tree_nets] [llength $tree_cells] $kept]

# Sort the tied pins by value and by the region of their cell
set tied [dict create]
foreach leaf $leaves {
    lassign $leaf iterm value
    set group [[$iterm getInst] getGroup]
    dict lappend tied [list $value $group] [list {*}[pin_centre $iterm] $iterm]
}

# Take the buffers, inverters and tie cells away, with their nets
foreach inst [concat $tree_cells $ties] {
    odb::dbInst_destroy $inst
}

# Tie each group of nearby pins to a tie cell of its own
set tie_span_dbu [expr {round($tie_span * $dbu)}]
set index 0
set largest 0
foreach key [lsort [dict keys $tied]] {
    lassign $key value group
    foreach items [split_groups [dict get $tied $key] $tie_pin_limit $tie_span_dbu] {
        set name tie_$tie_kind($value)_$index
        check_free_name $name
        make_tie $name $tie_master($value) $items $group
        set largest [expr {max($largest, [llength $items])}]
        incr index
    }
}
set removed_nets 0
foreach net $tree_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts [format "place spares: %d tie nets of at most %d pins replace %d nets, largest %d pins; %d buffers and inverters and %d tie cells removed" \
    $index $tie_pin_limit $removed_nets $largest [llength $tree_cells] [llength $ties]]

# Standard-cell area
# A sample grid over the core keeps the points that lie at least
# spare_margin from the core edge, every blockage and macro, and each
# region's edge, so that a group fits around each one. A point inside a
# region puts its group into the region. Each point weighs the cell area
# around it, so that the groups stand among the logic that a change may
# touch and not in empty corners.
set keep_out {}
foreach blockage [$block getBlockages] {
    lappend keep_out [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keep_out [$inst getBBox]
    }
}
set region_boxes {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
        foreach box [$region getBoundaries] {
            lappend region_boxes [list $box $group]
        }
    }
}
set margin [expr {round($spare_margin * $dbu)}]
set pitch [expr {round($spare_grid * $dbu)}]
set grid_x [expr {[$core xMin] + $margin}]
set grid_y [expr {[$core yMin] + $margin}]

set cell_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $tie_cells} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {round(double(([$box xMin] + [$box xMax]) / 2 - $grid_x) / $pitch)}]
    set row [expr {round(double(([$box yMin] + [$box yMax]) / 2 - $grid_y) / $pitch)}]
    dict incr cell_area $column,$row [expr {[$master getWidth] * [$master getHeight] / 1000}]
}

set points {}
set point_group [dict create]
for {set column 0} {$grid_x + $column * $pitch <= [$core xMax] - $margin} {incr column} {
    for {set row 0} {$grid_y + $row * $pitch <= [$core yMax] - $margin} {incr row} {
        if {![dict exists $cell_area $column,$row]} {
            continue
        }
        set x [expr {$grid_x + $column * $pitch}]
        set y [expr {$grid_y + $row * $pitch}]
        set free 1
        foreach box $keep_out {
            if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
                $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                set free 0
                break
            }
        }
        set inside NULL
        foreach entry $region_boxes {
            lassign $entry box group
            if {$x > [$box xMin] + $margin && $x < [$box xMax] - $margin &&
                $y > [$box yMin] + $margin && $y < [$box yMax] - $margin} {
                set inside $group
            } elseif {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
                      $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                set free 0
            }
        }
        if {$free} {
            lappend points [list $x $y [dict get $cell_area $column,$row]]
            dict set point_group $x,$y $inside
        }
    }
}
if {[llength $points] < $spare_groups} {
    error "place spares: only [llength $points] free points for $spare_groups groups"
}
puts [format "place spares: %d points with cells on a %.0f um grid" [llength $points] $spare_grid]

# Nearest sample point
proc nearest_point {x y} {
    set best {}
    set best_distance Inf
    foreach point $::points {
        lassign $point px py
        set distance [expr {double($px - $x) * ($px - $x) + double($py - $y) * ($py - $y)}]
        if {$distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

# Anchor groups beside named units
# Such a group stands at the point nearest the centre of the unit's
# registers and takes the unit's clock.
set centres {}
set clocks {}
foreach anchor $spare_anchors {
    lassign $anchor unit clock
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]] && [[$inst getMaster] isSequential]} {
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
            incr count
        }
    }
    if {$count == 0} {
        error "place spares: no registers under $unit"
    }
    set unit_x [expr {$x / $count}]
    set unit_y [expr {$y / $count}]
    set point [nearest_point $unit_x $unit_y]
    set distance [expr {hypot([lindex $point 0] - $unit_x, [lindex $point 1] - $unit_y) / $dbu}]
    if {$distance > $spare_anchor_distance} {
        error [format "place spares: the group for %s is %.0f um from its registers, over %.0f" $unit $distance $spare_anchor_distance]
    }
    lappend centres $point
    lappend clocks $clock
    puts [format "place spares: group %d anchored %.0f um from the centre of the %d registers of %s, on %s" \
        [llength $centres] $distance $count $unit $clock]
}
set anchored [llength $centres]

# Spread the other groups over the cell area
# Each new group starts at the point that is heaviest for its distance
# from the groups so far, and each round then moves every free group to
# the weighted centre of the points nearest it (k-means). Anchored groups
# stay where they are.
if {$anchored == 0} {
    set heaviest [lindex [lsort -integer -decreasing -index 2 $points] 0]
    lappend centres [lrange $heaviest 0 1]
    lappend clocks $spare_clock
}
while {[llength $centres] < $spare_groups} {
    set farthest {}
    set farthest_score -1
    foreach point $points {
        lassign $point px py weight
        set closest Inf
        foreach centre $centres {
            lassign $centre cx cy
            set closest [expr {min($closest, double($px - $cx) * ($px - $cx) + double($py - $cy) * ($py - $cy))}]
        }
        if {$weight * $closest > $farthest_score} {
            set farthest [list $px $py]
            set farthest_score [expr {$weight * $closest}]
        }
    }
    lappend centres $farthest
    lappend clocks $spare_clock
}
set rounds 0
while {$rounds < 100} {
    incr rounds
    set sums {}
    foreach centre $centres {
        lappend sums {0.0 0.0 0}
    }
    foreach point $points {
        lassign $point px py weight
        set best 0
        set best_distance Inf
        set index 0
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {double($px - $cx) * ($px - $cx) + double($py - $cy) * ($py - $cy)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $sums $best] sx sy total
        lset sums $best [list [expr {$sx + double($px) * $weight}] [expr {$sy + double($py) * $weight}] [expr {$total + $weight}]]
    }
    set moved 0
    for {set index $anchored} {$index < $spare_groups} {incr index} {
        lassign [lindex $sums $index] sx sy total
        if {$total == 0} {
            continue
        }
        set centre [list [expr {round($sx / $total)}] [expr {round($sy / $total)}]]
        if {$centre ne [lindex $centres $index]} {
            set moved 1
        }
        lset centres $index $centre
    }
    if {!$moved} {
        break
    }
}
for {set index $anchored} {$index < $spare_groups} {incr index} {
    lset centres $index [nearest_point {*}[lindex $centres $index]]
}
puts "place spares: $spare_groups group points after $rounds rounds"

# Follow a clock net back to the ports that reach it freely
# Buffers, inverters, both inputs of a root mux and clock gates whose
# enable is tied high are passed. A net behind any other gate or logic
# reaches no port.
proc tied_value {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {$master eq $::tie_high_name} {
            return 1
        }
        if {$master eq $::tie_low_name} {
            return 0
        }
        if {![regexp {^sg13g2_buf_} $master]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}
proc clock_ports {net {depth 0}} {
    if {$net eq "NULL" || $depth > 32} {
        return {}
    }
    if {[llength [$net getBTerms]] > 0} {
        return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        return {}
    }
    set master [[$driver getMaster] getName]
    set inputs {}
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set inputs {A}
    } elseif {[regexp {^sg13g2_mux2_} $master]} {
        set inputs {A0 A1}
    } elseif {[regexp {^sg13g2_s?lgcp_} $master] && [tied_value [[$driver findITerm GATE] getNet]] eq "1"} {
        set inputs {CLK}
    }
    set ports {}
    foreach pin $inputs {
        lappend ports {*}[clock_ports [[$driver findITerm $pin] getNet] [expr {$depth + 1}]]
    }
    return $ports
}

# Registers by the clock ports that reach them freely
set registers {}
set net_ports [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![[$inst getMaster] isSequential] || $clock_pin eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    if {[set net [$clock_pin getNet]] eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $net_ports $name]} {
        dict set net_ports $name [lsort -unique [clock_ports $net]]
    }
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $name]
}

# Clock net of the registers nearest a point that the clock reaches freely
proc nearest_clock_net {x y clock} {
    set near {}
    foreach register $::registers {
        lassign $register rx ry net
        if {$clock in [dict get $::net_ports $net]} {
            lappend near [list [expr {hypot($rx - $x, $ry - $y)}] $net]
        }
    }
    if {[llength $near] == 0} {
        error "place spares: no register is clocked freely by $clock"
    }
    set counts [dict create]
    foreach entry [lrange [lsort -real -index 0 $near] 0 7] {
        dict incr counts [lindex $entry 1]
    }
    set best {}
    dict for {net count} $counts {
        if {$best eq {} || $count > [dict get $counts $best]} {
            set best $net
        }
    }
    return [list [$::block findNet $best] [lindex [lsort -real -index 0 $near] 0 0]]
}

# Scan enable net, which the spare flops take as every other flop does
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
    error "place spares: the port $scan_enable has no net"
}

# Make the groups
# Cells stand in rows of at most spare_row_width around the group's
# point, in the order of spare_cells. Gates keep their tied inputs and open outputs and
# are left alone by repair. The flops stay free for the tree builder and
# take the clock net of the nearest registers of their clock; their scan
# data pin takes their own output until the chains are stitched.
set row_width [expr {round($spare_row_width * $dbu)}]
set spare_count 0
set spare_ties 0
for {set group 0} {$group < $spare_groups} {incr group} {
    set prefix [format spare_g%02d $group]
    lassign [lindex $centres $group] centre_x centre_y
    set clock [lindex $clocks $group]
    set region_group [dict get $point_group $centre_x,$centre_y]

    # Create the cells
    set cells {}
    foreach {master_name count} $spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "place spares: no cell $master_name"
        }
        regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1} function
        if {[$master isSequential]} {
            set function flop
        }
        for {set i 0} {$i < $count} {incr i} {
            check_free_name ${prefix}_${function}_$i
            lappend cells [odb::dbInst_create $block $master ${prefix}_${function}_$i]
        }
    }

    # Tie the inputs
    set tied [dict create 0 {} 1 {}]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            if {[[$inst getMaster] isSequential]} {
                switch -- $pin {
                    D       {dict lappend tied 0 $iterm}
                    RESET_B {dict lappend tied 1 $iterm}
                }
            } else {
                dict lappend tied 0 $iterm
            }
        }
    }

    # Place the cells in rows around the point
    set widths 0
    foreach inst $cells {
        incr widths [[$inst getMaster] getWidth]
    }
    set rows [expr {int(ceil(double($widths) / $row_width))}]
    set left [expr {$centre_x - $row_width / 2}]
    set x $left
    set y [expr {$centre_y - $rows * $row_height / 2}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $left + $row_width} {
            set x $left
            incr y $row_height
        }
        place_near $inst $x $y
        incr x $width
        if {$region_group ne "NULL"} {
            $region_group addInst $inst
        }
    }

    # Tie cells, at most tie_pin_limit pins each
    foreach value {0 1} {
        set items {}
        foreach iterm [dict get $tied $value] {
            lappend items [list {*}[pin_centre $iterm] $iterm]
        }
        if {[llength $items] == 0} {
            continue
        }
        set index 0
        foreach chunk [split_groups $items $tie_pin_limit $tie_span_dbu] {
            set name ${prefix}_tie_$tie_kind($value)_$index
            check_free_name $name
            make_tie $name $tie_master($value) $chunk $region_group
            incr index
            incr spare_ties
        }
    }

    # Clock, scan enable and scan data of the flops
    lassign [nearest_clock_net $centre_x $centre_y $clock] clock_net clock_distance
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $enable_net
        set output [odb::dbNet_create $block [$inst getName]_q]
        [$inst findITerm Q] connect $output
        [$inst findITerm SCD] connect $output
    }
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    incr spare_count [llength $cells]
    puts [format "place spares: %s at %.1f %.1f um, %d cells, flops on %s (%s, nearest register %.0f um)" \
        $prefix [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $cells] \
        [$clock_net getName] $clock [expr {$clock_distance / $dbu}]]
}
global_connect
puts "place spares: $spare_groups groups, $spare_count spare cells and $spare_ties tie cells of their own"

# Check every tie net
set tie_nets 0
set over 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tie_cells} {
        continue
    }
    set net [[output_of $inst] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    incr tie_nets
    if {[llength [$net getITerms]] - 1 > $tie_pin_limit || ![$net isDoNotTouch]} {
        incr over
    }
}
if {$over > 0} {
    error "place spares: $over tie nets drive more than $tie_pin_limit pins or may be repaired"
}
puts "place spares: $tie_nets tie nets, none over $tie_pin_limit pins, all kept from repair"

write_db $build/5_spares.odb
write_def $build/5_spares.def
puts "place spares: wrote $build/5_spares.odb"
