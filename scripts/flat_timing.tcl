# Flat timing of the top and its lanes

# Usage: MODE=func CORNER=slow CLOCKS=propagated \
#     TOP_NETLIST=... TOP_SPEF=... LANE_NETLIST=... LANE_SPEF=... \
#     REPORT=build/mancos_tse/flat_timing/func.slow.rpt sta -threads 4 -exit scripts/flat_timing.tcl
set script flat_timing
source scripts/flat_design.tcl
set report [argument REPORT]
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

# Sum up the slack of some paths
# The second search takes the worst path of every endpoint, so a failing
# endpoint counts once.
proc slacks {delay selection} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay {*}$selection] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set failing 0
    set ends 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 {*}$selection] {
        incr ends
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing $ends]
}

# Judge setup and hold of one selection of paths
proc judge {name selection} {
    foreach {delay check} {max setup min hold} {
        lassign [slacks $delay $selection] worst total failing ends
        if {$worst eq ""} {
            result 0 "$check $name" "no path found"
            continue
        }
        result [expr {$worst >= 0}] "$check $name" \
            [format "WNS %.3f ns, TNS %.3f ns, %d of %d endpoints failing" $worst $total $failing $ends]
        report_checks -path_delay $delay {*}$selection -format full_clock_expanded >> $::report
    }
}

# Find the pins or cells of a boundary, which must exist
proc boundary {kind pattern args} {
    set found [get_$kind -quiet {*}$args $pattern]
    if {[llength $found] == 0} {
        error "$::script: no $kind match $pattern"
    }
    return $found
}

set channel [open $report w]
puts $channel "Flat timing of $design, $mode mode, $corner corner, $clocks clocks"
close $channel

# Time the whole design and each clock
puts "$script: timing the whole design"
judge "all paths" {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    judge "to $clock" [list -to [get_clocks $clock]]
}

# Time the fill port into the first lane
puts "$script: timing the lane boundaries"
set first [lindex $lanes 0]
judge "fill port to $first" [list -through [boundary pins $first/fill_in_*]]

# Time the fill hop between lanes
# Each lane's output registers feed the next lane's input registers
# across the channel with no logic of the top between, so hold on these
# paths rests on the two lanes' trees alone.
for {set index 1} {$index < [llength $lanes]} {incr index} {
    set from [lindex $lanes [expr {$index - 1}]]
    set to [lindex $lanes $index]
    judge "fill $from to $to" [list -through [boundary pins $from/fill_out_*] -to [boundary cells $to/*]]
}

# Time the lane words into the merge
set merge_cells [boundary cells u_merge.*]
foreach lane $lanes {
    judge "$lane to merge" [list -through [boundary pins $lane/match_* -filter "direction == output"] -to $merge_cells]
}

# Time the merge output into the sequence unit
judge "merge to sequence unit" [list -from $merge_cells -to [boundary cells u_seq.*]]

puts "$script: worst paths in $report"
puts "$script: $passes passed, $failures failed"
if {$failures > 0} {
    exit 1
}
