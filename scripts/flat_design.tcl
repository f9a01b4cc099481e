# Flat design of the top

# Usage: set script, and mode and clocks unless the environment gives
# them as MODE and CLOCKS, then source this file. The environment gives
# CORNER, TOP_NETLIST, TOP_SPEF, LANE_NETLIST, LANE_SPEF and REPORT.
source flow/settings/kit.tcl
source flow/settings/mancos_tse.tcl

# Read a setting from the environment
proc argument {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$::script: $name is not set"
    }
    return $::env($name)
}

# Read an input file name from the environment
proc input_file {name} {
    set path [argument $name]
    if {![file isfile $path] || ![file readable $path]} {
        error "$::script: $name $path is missing"
    }
    return $path
}

if {![info exists mode]} {
    set mode [argument MODE]
}
if {![info exists clocks]} {
    set clocks [argument CLOCKS]
}
set corner [argument CORNER]
if {![info exists cell_lib($corner)]} {
    error "$script: no corner $corner, only [lsort [array names cell_lib]]"
}
if {$clocks ni {ideal propagated}} {
    error "$script: clocks must be ideal or propagated, not $clocks"
}
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
    set sdc_dir $::env(SDC_DIR)
}
set sdc_file $sdc_dir/$design.$mode.sdc
if {![file isfile $sdc_file]} {
    error "$script: no constraints for mode $mode ($sdc_file)"
}
set top_netlist  [input_file TOP_NETLIST]
set top_spef     [input_file TOP_SPEF]
set lane_netlist [input_file LANE_NETLIST]
set lane_spef    [input_file LANE_SPEF]
set lanes [lmap entry $lane_row {lindex $entry 0}]
set report_dir [file dirname [argument REPORT]]
file mkdir $report_dir
puts "$script: $mode mode, $corner corner, $clocks clocks"

# Read the cells of this corner
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)

# Link the top over the lane netlist
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes $design]} {
    error "$script: $design does not link, because a cell of $top_netlist or $lane_netlist is in no library"
}
foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "tse_lane"} {
        error "$script: $top_netlist has no tse_lane named $lane"
    }
}
puts "$script: linked $design with [llength $lanes] lanes from $lane_netlist"

# Read the parasitics of each level on its own instances
read_spef $top_spef
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}

# Count the timed loads of a port or driver pin
# A load without an arrival takes a constant, such as scan_en in either
# mode or the output of a tie cell, and its net needs no parasitics.
# Output ports count as timed.
proc timed_loads {driver} {
    set name [get_full_name $driver]
    set count 0
    foreach load [get_fanout -from $driver -flat -pin_levels 1 -trace_arcs all] {
        set load_name [get_full_name $load]
        if {$load_name eq $name} {
            continue
        }
        if {[string first / $load_name] < 0 || [get_property $load arrival_max_rise] ne "-INF" ||
            [get_property $load arrival_max_fall] ne "-INF"} {
            incr count
        }
    }
    return $count
}

# Read the constraints of the mode
# The port budgets in the constraints count from the mean clock arrival,
# which they measure only once the tree is declared built.
if {$clocks eq "propagated"} {
    set clock_tree_built 1
}
read_sdc $sdc_file
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Stop on endpoints that no constraint reaches
set setup_file [file join $report_dir $script.$mode.$corner.setup.rpt]
check_setup -unconstrained_endpoints -no_clock -verbose > $setup_file
set channel [open $setup_file]
set setup_lines [split [string trim [read $channel]] "\n"]
close $channel
set untimed {}
set section ""
foreach line $setup_lines {
    if {[regexp {^Warning: There (?:is|are) \d+ (.+)\.$} $line -> kind]} {
        set section $kind
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
        set port [get_ports -quiet $name]
        if {[string match "unconstrained endpoint*" $section] && [llength $port] == 1 &&
            [get_property $port direction] eq "input" && [timed_loads $port] == 0} {
            continue
        }
        lappend untimed "$name ($section)"
    } elseif {![regexp {^\[(WARNING|INFO) } $line] && $line ne ""} {
        error "$script: unexpected line in $setup_file: $line"
    }
}
if {[llength $untimed] > 0} {
    error "$script: the constraints leave [llength $untimed] endpoints untimed \[[lrange $untimed 0 4]\], see $setup_file"
}
puts "$script: every endpoint is timed under $sdc_file"

# Check that every driver with a timed load has its parasitics
set annotation_file [file join $report_dir $script.$mode.$corner.annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set annotation [split [string trim [read $channel]] "\n"]
close $channel
set missing {}
set partial {}
set untimed_count 0
set counts {}
set section ""
foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section $kind
        lappend counts $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        set driver [get_pins -quiet $name]
        if {[llength $driver] == 0} {
            set driver [get_ports -quiet $name]
        }
        if {[llength $driver] == 1 && [timed_loads $driver] == 0} {
            incr untimed_count
        } elseif {$section eq "unannotated"} {
            lappend missing $name
        } else {
            lappend partial $name
        }
    } elseif {![regexp {^  \S+$} $line] && ![regexp {^\[(WARNING|INFO) } $line]} {
        error "$script: unexpected line in $annotation_file: $line"
    }
}
if {[llength $counts] != 2} {
    error "$script: $annotation_file does not give both driver counts"
}
if {[llength $missing] > 0 || [llength $partial] > 0} {
    error "$script: [llength $missing] timed drivers without parasitics \[[lrange $missing 0 4]\] and\
        [llength $partial] with some loads not joined \[[lrange $partial 0 4]\], see $annotation_file"
}
puts "$script: parasitics on every timed net, $untimed_count constant or unloaded nets without"
