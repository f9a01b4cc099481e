# Clock insertion and skew of the flat design

# Usage: CORNER=slow TOP_NETLIST=... TOP_SPEF=... LANE_NETLIST=... LANE_SPEF=... \
#     REPORT=build/mancos_tse/clock_tree/slow.rpt sta -threads 4 -exit scripts/clock_tree_report.tcl
set script clock_tree
set mode func
set clocks propagated
source scripts/flat_design.tcl
set report [argument REPORT]
set failures 0
set passes 0

# Set the limits from the pin
set domains {clk_srch clk_fill clk_seq}
set insertion_limit 5.1
set skew_limit 0.8
set ratio_skew_limit 0.6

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

# Measure every sink
# Registers and SRAMs count, clock gates do not. Insertion and skew both
# take the late arrival of the rising edge, with the late derate. The
# divided clocks arrive through their root gates and count from the
# clk_srch pin as well.
puts "$script: measuring the clock arrival at every register and SRAM"
set latency [dict create]
set level_of [dict create]
foreach pin [all_registers -clock_pins] {
    set names {}
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] in $domains} {
            lappend names [get_name $clock]
        }
    }
    if {[llength $names] == 0} {
        continue
    }
    set name [get_full_name $pin]
    if {[llength $names] > 1} {
        error "$script: $name takes more than one clock ($names)"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "$script: no clock arrival at $name"
    }
    dict set latency [lindex $names 0] $name $arrival
    set level [lindex [split $name /] 0]
    dict set level_of $name [expr {$level in $lanes ? $level : "top"}]
}

set channel [open $report w]
puts $channel "Clock insertion and skew of $design, $corner corner, late arrivals from the clk_srch pin (ns)"

# Judge each domain
foreach domain $domains {
    if {![dict exists $latency $domain]} {
        result 0 "insertion $domain" "no register or SRAM takes this clock"
        continue
    }
    set sinks [lsort -real -stride 2 -index 1 [dict get $latency $domain]]
    lassign [lrange $sinks 0 1] early_pin early
    lassign [lrange $sinks end-1 end] late_pin late
    set count [expr {[llength $sinks] / 2}]
    result [expr {$late <= $insertion_limit}] "insertion $domain" \
        [format "%.3f ns at %s, limit %.1f ns, %d sinks" $late $late_pin $insertion_limit $count]
    result [expr {$late - $early <= $skew_limit}] "skew $domain" \
        [format "%.3f ns from %.3f ns at %s, limit %.1f ns" [expr {$late - $early}] $early $early_pin $skew_limit]

    # Split by level
    # The top's own registers must meet the lanes' sinks in one window,
    # so each level's spread is shown beside the others.
    set levels [dict create]
    foreach {pin time} $sinks {
        dict lappend levels [dict get $level_of $pin] $time
    }
    set header [format "  %-10s %7s %8s %8s %8s" level sinks earliest mean latest]
    puts $channel "\n$domain: $count sinks"
    puts $channel $header
    puts "$script: $domain $header"
    foreach level [concat top $lanes] {
        if {![dict exists $levels $level]} {
            continue
        }
        set times [dict get $levels $level]
        set line [format "  %-10s %7d %8.3f %8.3f %8.3f" $level [llength $times] [tcl::mathfunc::min {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
        puts $channel $line
        puts "$script: $domain $line"
    }
    puts $channel "  earliest sinks"
    foreach {pin time} [lrange $sinks 0 19] {
        puts $channel [format "    %8.3f %s" $time $pin]
    }
    puts $channel "  latest sinks"
    foreach {pin time} [lrange $sinks end-19 end] {
        puts $channel [format "    %8.3f %s" $time $pin]
    }
}

# Pair the registers on ratio paths
# Each register that captures from another domain is paired with every
# register of that domain in its fan-in, and the pair's skew is the
# capture latency less the launch latency.
puts "$script: pairing the registers on ratio paths"
set all_pairs 0
foreach launch_domain $domains {
    foreach capture_domain $domains {
        if {$launch_domain eq $capture_domain || ![dict exists $latency $launch_domain] ||
            ![dict exists $latency $capture_domain]} {
            continue
        }
        set launch_sinks [dict get $latency $launch_domain]
        set capture_sinks [dict get $latency $capture_domain]
        set endpoints [dict create]
        foreach path [find_timing_paths -path_delay max -from [get_clocks $launch_domain] -to [get_clocks $capture_domain] \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set clock_pin [get_property $path endpoint_clock_pin]
            if {$clock_pin ne "" && [dict exists $capture_sinks [get_full_name $clock_pin]]} {
                dict lappend endpoints [get_full_name $clock_pin] [get_property $path endpoint]
            }
        }
        set pairs 0
        set worst 0.0
        set worst_pair ""
        dict for {capture_pin ends} $endpoints {
            set capture_time [dict get $capture_sinks $capture_pin]
            foreach start [get_fanin -to $ends -startpoints_only -flat] {
                set start_name [get_full_name $start]
                if {![dict exists $launch_sinks $start_name]} {
                    continue
                }
                incr pairs
                set skew [expr {$capture_time - [dict get $launch_sinks $start_name]}]
                if {abs($skew) >= abs($worst)} {
                    set worst $skew
                    set worst_pair "$start_name to $capture_pin"
                }
            }
        }
        set name "ratio skew $launch_domain to $capture_domain"
        if {$pairs == 0} {
            puts "note $name: no register of $launch_domain feeds one of $capture_domain"
            continue
        }
        incr all_pairs $pairs
        result [expr {abs($worst) <= $ratio_skew_limit}] $name \
            [format "%+.3f ns from %s, limit %.1f ns, %d register pairs" $worst $worst_pair $ratio_skew_limit $pairs]
        puts $channel [format "\n%s: %+.3f ns over %d register pairs, worst %s" $name $worst $pairs $worst_pair]
    }
}
result [expr {$all_pairs > 0}] "ratio paths" "$all_pairs register pairs between the three clocks"
close $channel

puts "$script: sinks and pairs in $report"
puts "$script: $passes passed, $failures failed"
if {$failures > 0} {
    exit 1
}
