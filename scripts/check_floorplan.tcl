# Floorplan and scan check

# Usage: LEVEL=tse_lane CHECK_DEF=build/tse_lane/7_place_detail.def \
#     openroad -exit -no_splash scripts/check_floorplan.tcl
set level $::env(LEVEL)
set def_file $::env(CHECK_DEF)
source flow/settings/kit.tcl
source flow/settings/$level.tcl

# Floorplan and scan targets
# Utilization is measured after placement, ahead of the clock tree and
# timing repair, which take up to the margin below the target.
set targets(tse_lane)   {core_aspect 1.4 utilization 56.0 margin 8.0 chains 4 first_chain 0}
set targets(mancos_tse) {die_aspect 2.5 lane_channel 30.0 chains 4 first_chain 16}
array set target $targets($level)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $block_lefs {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set passes 0

# Record one result
proc result {ok name text} {
    if {$ok} {
        puts "PASS $name: $text"
        incr ::passes
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
}

# Read a key of the level's locked limits
proc limit {key} {
    set channel [open signoff/$::level.limits.toml]
    set text [read $channel]
    close $channel
    if {![regexp "\n$key *= *\"(\[^\"\]+)\"" $text -> value]} {
        error "check: signoff/$::level.limits.toml has no $key"
    }
    return $value
}

# Box of an object in um
proc box_um {box} {
    return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
                 [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

# Macro instance by the end of its name
proc macro_named {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${pattern}(\[./\]|$)" [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
puts [format "check: %s, die %.2f x %.2f um, core %.2f x %.2f um" $level $die_w $die_h $core_w $core_h]

# Outline
if {[info exists target(core_aspect)]} {
    set aspect [expr {$core_h / $core_w}]
    result [expr {abs($aspect - $target(core_aspect)) <= 0.01 * $target(core_aspect)}] outline \
        [format "core height over width %.3f, target %.2f" $aspect $target(core_aspect)]
}
if {[info exists target(die_aspect)]} {
    set aspect [expr {$die_w / $die_h}]
    result [expr {abs($aspect - $target(die_aspect)) <= 0.01 * $target(die_aspect)}] outline \
        [format "die width over height %.3f, target %.2f" $aspect $target(die_aspect)]
}

# Die area against the goal of the level's sign-off configuration
set channel [open signoff/$level.toml]
set config [read $channel]
close $channel
if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $config -> die_goal]} {
    error "check: signoff/$level.toml has no goal on die_area_um2"
}
set die_area [expr {$die_w * $die_h}]
result [expr {$die_area <= $die_goal}] outline [format "die area %.0f um2, goal %.0f um2" $die_area $die_goal]

# Utilization
# Standard cells, clock and repair buffers included, over the core less
# the macros. Fill and decap cells do not count.
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $cell_area / ($core_w * $core_h - $macro_area)}]
if {[info exists target(utilization)]} {
    set low [expr {$target(utilization) - $target(margin)}]
    result [expr {$utilization >= $low && $utilization <= $target(utilization)}] utilization \
        [format "%.1f%% of the core less macros (%.0f um2 of cells), band %.1f to %.1f%%" \
            $utilization $cell_area $low $target(utilization)]
} else {
    puts [format "note utilization: %.1f%% of the core less macros, no target at this level" $utilization]
}

# Macro orientation and order
if {[info exists sram_column]} {
    set previous_y -1
    foreach entry $sram_column {
        lassign $entry pattern orient
        set inst [macro_named $pattern]
        if {$inst eq "NULL"} {
            result 0 macros "no SRAM named $pattern"
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0
        result [expr {[$inst getOrient] eq $orient && abs($x0 - $core_x0) < 0.01 && $y0 > $previous_y}] macros \
            [format "%s %s at %.2f %.2f, expected %s in the column on the core's west edge" \
                [$inst getName] [$inst getOrient] $x0 $y0 $orient]
        set previous_y $y0
    }
    set first [macro_named [lindex $sram_column 0 0]]
    if {$first ne "NULL"} {
        lassign [box_um [$first getBBox]] x0 y0
        result [expr {abs($y0 - $core_y0) < 0.01}] macros \
            [format "column starts %.2f um above the core's south edge" [expr {$y0 - $core_y0}]]
    }
}
# The first lane stands across a channel from the fill column, if the
# level has one, or else from the core's west edge.
if {[info exists lane_row]} {
    set row_west $core_x0
    if {[info exists column_width]} {
        set row_west [expr {$core_x0 + $column_width}]
    }
    set previous_x1 -1
    foreach entry $lane_row {
        lassign $entry pattern orient
        set inst [macro_named $pattern]
        if {$inst eq "NULL"} {
            result 0 macros "no lane named $pattern"
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1
        set gap [expr {$previous_x1 < 0 ? $x0 - $row_west : $x0 - $previous_x1}]
        result [expr {[$inst getOrient] eq $orient && abs($y0 - $core_y0) < 0.01 && $gap >= 0 && $gap <= $target(lane_channel)}] macros \
            [format "%s %s at %.2f %.2f, %.2f um from its west neighbour, expected %s on the south edge and at most %.1f um" \
                [$inst getName] [$inst getOrient] $x0 $y0 $gap $orient $target(lane_channel)]
        set previous_x1 $x1
    }
}

# Keep-outs
# No cell may overlap a macro or its halo.
set intruders 0
set first_intruder ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    set hx0 [expr {$mx0 - $macro_halo + 0.001}]
    set hy0 [expr {$my0 - $macro_halo + 0.001}]
    set hx1 [expr {$mx1 + $macro_halo - 0.001}]
    set hy1 [expr {$my1 + $macro_halo - 0.001}]
    foreach cell $cells {
        lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
        if {$cx0 < $hx1 && $hx0 < $cx1 && $cy0 < $hy1 && $hy0 < $cy1} {
            incr intruders
            if {$first_intruder eq ""} {
                set first_intruder "[$cell getName] in the halo of [$inst getName]"
            }
        }
    }
}
result [expr {$intruders == 0}] keepouts \
    [format "%d cells within %.2f um of a macro %s" $intruders $macro_halo $first_intruder]

# The top keeps the lane row, channels included, free of cells. The fill
# column west of it holds cells at every height.
if {[info exists lane_row]} {
    set row_top $core_y0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set row_top [expr {max($row_top, [lindex [box_um [$inst getBBox]] 3] + $macro_halo)}]
        }
    }
    set low 0
    foreach cell $cells {
        lassign [box_um [$cell getBBox]] - cy0 cx1
        if {$cy0 < $row_top - 0.001 && $cx1 > $row_west + 0.001} {
            incr low
        }
    }
    result [expr {$low == 0}] keepouts [format "%d cells in the lane row east of %.2f um, below the strip at %.2f um" $low $row_west $row_top]
}

# Units held in the fill column
if {[info exists column_regions]} {
    foreach entry $column_regions {
        lassign $entry name patterns
        set count 0
        set outside {}
        foreach cell $cells {
            foreach pattern $patterns {
                if {[string match $pattern [$cell getName]]} {
                    incr count
                    if {[lindex [box_um [$cell getBBox]] 2] > $core_x0 + $column_width + 0.001} {
                        lappend outside [$cell getName]
                    }
                    break
                }
            }
        }
        result [expr {$count > 0 && [llength $outside] == 0}] keepouts \
            [format "%d cells of %s, %d of them east of the fill column %s" $count $name [llength $outside] [lrange $outside 0 2]]
    }
}

# Pin sides
proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return {}
    }
    return [box_um [lindex [[lindex $pins 0] getBoxes] 0]]
}
proc pin_edge {box} {
    lassign $box x0 y0 x1 y1
    if {$y1 >= $::die_y1 - 0.01} {return north}
    if {$y0 <= $::die_y0 + 0.01} {return south}
    if {$x0 <= $::die_x0 + 0.01} {return west}
    if {$x1 >= $::die_x1 - 0.01} {return east}
    return inside
}
foreach group $pin_groups {
    set edge [lindex $group 0]
    set patterns [lindex $group end]
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        incr count
        set box [pin_box $bterm]
        if {$box eq "" || [pin_edge $box] ne $edge} {
            lappend wrong $name
        }
    }
    result [expr {$count > 0 && [llength $wrong] == 0}] pins \
        "$count ports of [lrange $patterns 0 2] on the $edge edge, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

# Ports level with the macro pins that they face
foreach group $pin_groups {
    if {[lindex $group 1] ne "facing"} {
        continue
    }
    lassign $group edge - macro port_prefix macro_prefix patterns
    set inst [macro_named $macro]
    set off {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member || $inst eq "NULL"} {
            continue
        }
        incr count
        set iterm [$inst findITerm $macro_prefix[string range $name [string length $port_prefix] end]]
        set box [pin_box $bterm]
        if {$iterm eq "NULL" || $box eq ""} {
            lappend off $name
            continue
        }
        lassign [box_um [$iterm getBBox]] - iy0 - iy1
        # A pin may sit on the nearest free track, up to 0.45 um off
        if {abs([lindex $box 1] + [lindex $box 3] - $iy0 - $iy1) > 0.9} {
            lappend off $name
        }
    }
    result [expr {$count > 0 && [llength $off] == 0}] pins \
        "$count ports level with the pins of $macro that they face, [llength $off] not [lrange $off 0 4]"
}

# Fill pins level with each other across the lane
if {[info exists fill_in_prefix]} {
    set off 0
    set pairs 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $fill_in_prefix* $name]} {
            set other [$block findBTerm $fill_out_prefix[string range $name [string length $fill_in_prefix] end]]
            if {$other eq "NULL"} {
                continue
            }
            incr pairs
            set in_box [pin_box $bterm]
            set out_box [pin_box $other]
            if {$in_box eq "" || $out_box eq "" ||
                abs([lindex $in_box 1] + [lindex $in_box 3] - [lindex $out_box 1] - [lindex $out_box 3]) > 0.02} {
                incr off
            }
        }
    }
    result [expr {$pairs > 0 && $off == 0}] pins "$pairs fill pins level across the lane, $off not"
}

# Routing layers
set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_order [$layer getName]
    }
}
set top_layer [limit top_layer]
set top_supply [limit top_supply_layer]
set top_index [lsearch $layer_order $top_layer]
set flow_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
result [expr {[lsearch $layer_order $flow_top] <= $top_index && [lsearch $layer_order $clock_top] <= $top_index}] layers \
    "flow routes signals up to $flow_top and clocks up to $clock_top, limit $top_layer"
set high_pins {}
set supply_wrong {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $top_supply} {
                    lappend supply_wrong "[$bterm getName] on $layer"
                }
            } elseif {[lsearch $layer_order $layer] > $top_index} {
                lappend high_pins "[$bterm getName] on $layer"
            }
        }
    }
}
result [expr {[llength $high_pins] == 0}] layers "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 2]"
result [expr {[llength $supply_wrong] == 0}] layers "supply pins on $top_supply only, [llength $supply_wrong] elsewhere [lrange $supply_wrong 0 2]"

# Scan chains
# Follow each chain from its scan input through scan data pins and the
# buffers that repair put in, to its scan output.
proc next_stops {net} {
    set stops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend stops [list flop $inst]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stops {*}[next_stops [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
            lappend stops [list port [$bterm getName]]
        }
    }
    return $stops
}
set scan_flops 0
foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set seen [dict create]
set chained 0
result [expr {$scan_chains == $target(chains)}] scan "the flow stitches $scan_chains chains, target $target(chains)"
for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set index [expr {$target(first_chain) + $chain}]
    set in_port [$block findBTerm "$scan_in_port\[$index\]"]
    set want "$scan_out_port\[$index\]"
    set length 0
    set last ""
    set ending ""
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        set ending "no net on $scan_in_port\[$index\]"
    } else {
        set net [$in_port getNet]
        while {$ending eq ""} {
            set stops [next_stops $net]
            set flops [lsearch -all -inline -index 0 $stops flop]
            set ports [lsearch -all -inline -index 0 $stops port]
            if {[llength $flops] == 1 && [llength $ports] == 0} {
                set inst [lindex $flops 0 1]
                if {[dict exists $seen [$inst getName]]} {
                    set ending "loops back at [$inst getName]"
                    break
                }
                dict set seen [$inst getName] $chain
                incr length
                set last [$inst getName]
                set net [[$inst findITerm Q] getNet]
            } elseif {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0 1] eq $want} {
                set ending ok
            } else {
                set ending "forks or ends after [expr {$last eq {} ? "the scan input" : $last}]: [llength $flops] flops, ports [lsearch -all -inline -index 0 $stops port]"
            }
        }
    }
    set avoid 0
    foreach pattern $scan_tail_avoid {
        if {[string match $pattern $last]} {
            set avoid 1
        }
    }
    result [expr {$ending eq "ok" && $length > 0 && !$avoid}] scan \
        "chain $index: $length flops from $scan_in_port\[$index\] to $want, [expr {$avoid ? "ends on $last, a flop it may not end on" : $ending}]"
    incr chained $length
}
result [expr {$chained == $scan_flops}] scan "$chained of $scan_flops scan flops are on a chain"

puts "check_floorplan: $passes passed, $failures failed"
if {$failures > 0} {
    exit 1
}
