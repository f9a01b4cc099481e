# Hand-off view reading

# Usage: LEVEL=mancos_tse VIEW=lef|slow|typ|fast VIEWS_DIR=build/handoff/mancos_tse \
#     FIGURES=FILE [BOX_NETLIST=FILE BOX_CLOCKS=FILE] openroad -exit -no_splash scripts/views_read.tcl
# One session reads the abstract, or one corner's timing view, and writes
# what it saw to FIGURES, one Tcl list a line.
foreach name {LEVEL VIEW VIEWS_DIR FIGURES} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "views_read: $name is not set"
    }
}
set level $env(LEVEL)
set view $env(VIEW)
set views $env(VIEWS_DIR)
source flow/settings/kit.tcl

set figures [open $env(FIGURES) w]
proc figure {args} {
    puts $::figures $args
}

# Read the abstract after the kit's views, as the flow does
if {$view eq "lef"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_lef $views/$level.lef
    set db [ord::get_db]
    set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
    set master [$db findMaster $level]
    if {$master eq "NULL"} {
        error "views_read: $level.lef defines no macro $level"
    }
    puts "views_read: macro $level from $views/$level.lef"
    figure macro [$master getName] [$master getType] [llength [[$master getLib] getMasters]]
    figure size [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]

    # List the pins with their shapes
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] \
                    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
            }
        }
        figure pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes
    }

    # List the obstructions
    foreach box [$master getObstructions] {
        figure obstruction [[$box getTechLayer] getName] \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
    }
    puts "views_read: [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
    close $figures
    exit 0
}

# Read one corner's timing view, with the abstract for linking
foreach name {BOX_NETLIST BOX_CLOCKS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "views_read: $name is not set"
    }
}
read_lef $tech_lef
read_lef $views/$level.lef
read_liberty $views/${level}_$view.lib
figure library {*}[lmap library [get_libs *] {get_name $library}]
figure cells {*}[lmap cell [get_lib_cells */*] {get_full_name $cell}]
set cell [get_lib_cells -quiet */$level]
if {[llength $cell] != 1} {
    error "views_read: ${level}_$view.lib holds [llength $cell] cells named $level"
}
figure area [get_property $cell area]
puts "views_read: cell [get_full_name $cell] from $views/${level}_$view.lib"

# List the pins and supply pins
foreach pin [get_lib_pins [get_full_name $cell]/*] {
    if {![$pin is_bus]} {
        figure pin [get_name $pin] [get_property $pin direction]
    }
}
foreach supply {VDD VSS} {
    if {[$cell find_liberty_port $supply] ne "NULL"} {
        figure supply $supply
    }
}

# List the arcs by pin, role and clock pin
# A clock tree arc may have no start pin, and then names the clock pin
# alone.
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set to] eq "NULL"} {
        continue
    }
    set to [[$arc_set to] bus_name]
    set role [string map {" " _} [$arc_set role]]
    if {[$arc_set from] eq "NULL"} {
        dict set arcs [list $to $role -] 1
    } else {
        dict set arcs [list $to $role [[$arc_set from] bus_name]] 1
    }
}
foreach arc [dict keys $arcs] {
    figure arc {*}$arc
}
puts "views_read: [llength [dict keys $arcs]] arcs by pin, role and clock pin"

# Time the level as a black box in a netlist of one instance
read_verilog $env(BOX_NETLIST)
link_design ${level}_box
source $env(BOX_CLOCKS)
set_propagated_clock [all_clocks]
foreach arc [dict keys $arcs] {
    lassign $arc to role from
    if {![info exists port_clock($from)]} {
        continue
    }
    switch -- $role {
        setup -
        recovery     {set_input_delay 0 -add_delay -clock $port_clock($from) [get_ports $to]}
        Reg_Clk_to_Q {set_output_delay 0 -add_delay -clock $port_clock($from) [get_ports $to]}
    }
}

# Count each endpoint once, since a pin checked against two clocks ends a
# path in each clock's group
foreach min_max {max min} {
    set endpoints {}
    foreach end [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_full_name [$end pin]]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        if {![$end is_output_delay]} {
            set arrival ""
        }
        if {![dict exists $endpoints $endpoint] || ($arrival ne "" && $arrival > [dict get $endpoints $endpoint])} {
            dict set endpoints $endpoint $arrival
        }
    }
    figure timed $min_max [dict size $endpoints]
    dict for {endpoint arrival} $endpoints {
        if {$arrival ne ""} {
            figure arrival $min_max $endpoint $arrival
        }
    }
    report_checks -path_delay $min_max -format end
}
report_checks -path_delay max
puts "views_read: timed [get_full_name $cell] as the instance u_block"
close $figures
