# Crosstalk estimate on a broken input

# Usage: tclsh scripts/crosstalk_estimate_test.tcl LANE_BUILD WORK_FOLDER
# TIMING_COMMAND gives the router's command line for the estimate. Without
# neighbours the routed lane passes; with 3 ns of setup uncertainty on
# clk_srch it must fail.
lassign $argv lane_build work
file mkdir $work
set passes 0
set failures 0

# Run the estimate, which must end as expected
proc check {name sdc expect pattern} {
    puts "crosstalk_estimate_test: $name"
    set failed [catch {
        exec env COUPLING=1 CORNER=slow MODE=func LEVEL=tse_lane BUILD_DIR=$::lane_build SDC=$sdc \
            REPORT=$::work/$name.rpt {*}$::env(TIMING_COMMAND) 2>@1
    } output]
    set outcome [expr {$failed ? "fails" : "passes"}]
    foreach line [split $output \n] {
        if {[string match "*crosstalk tse_lane*" $line]} {
            puts "  $line"
        }
    }
    if {$outcome eq $expect && [string first $pattern $output] >= 0} {
        puts "PASS $name: the estimate $outcome with \"$pattern\""
        incr ::passes
    } else {
        puts $output
        puts "FAIL $name: the estimate $outcome, expected it to $expect with \"$pattern\""
        incr ::failures
    }
}

check clean constraints/tse_lane.func.sdc passes "0 endpoints missing; hold"

# Widen the clk_srch setup uncertainty
set channel [open constraints/tse_lane.func.sdc]
set text [read $channel]
close $channel
set wide [regsub {(set_clock_uncertainty -setup) 0\.25 (\[get_clocks clk_srch\])} $text {\1 3.0 \2}]
if {$wide eq $text} {
    puts "FAIL wide_uncertainty: the clk_srch setup uncertainty was not found in the constraints"
    exit 1
}
set channel [open $work/wide_uncertainty.sdc w]
puts -nonewline $channel $wide
close $channel
check wide_uncertainty $work/wide_uncertainty.sdc fails "endpoints missing"

puts "crosstalk_estimate_test: $passes passed, $failures failed"
exit [expr {$failures > 0}]
