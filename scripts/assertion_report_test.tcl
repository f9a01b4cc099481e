# Assertion report on broken inputs

# Usage: tclsh scripts/assertion_report_test.tcl DESIGN.json WORK_FOLDER
package require json
lassign $argv design_file work
file mkdir $work
set passes 0
set failures 0

set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set runs [dict get $design bench plusargs]

# Write a bench log with the given outcome of each run
proc write_log {name outcomes summary} {
    set path $::work/$name.log
    set channel [open $path w]
    foreach plusargs $::runs outcome $outcomes {
        if {$outcome ne ""} {
            puts $channel "$outcome bench $plusargs"
        }
    }
    if {$summary ne ""} {
        puts $channel $summary
    }
    close $channel
    return $path
}

# Run the report, which must end as expected
proc check {name design log expect pattern} {
    puts "assertion_report_test: $name"
    set failed [catch {
        exec tclsh scripts/assertion_report.tcl $design $log $::work/$name.rpt 2>@1
    } output]
    set outcome [expr {$failed ? "fails" : "passes"}]
    if {$outcome eq $expect && [string first $pattern $output] >= 0} {
        puts "PASS $name: the report $outcome with \"$pattern\""
        incr ::passes
    } else {
        puts $output
        puts "FAIL $name: the report $outcome, expected it to $expect with \"$pattern\""
        incr ::failures
    }
}

set count [llength $runs]
set all_pass [lrepeat $count PASS]

# Check a clean log
check clean $design_file [write_log clean $all_pass "bench: $count passed, 0 failed"] passes "assertions: PASS"

# Check a log with one failed run
set outcomes [lreplace $all_pass 3 3 FAIL]
set passed [expr {$count - 1}]
check failed_run $design_file [write_log failed_run $outcomes "bench: $passed passed, 1 failed"] fails "FAIL run +test="

# Check a log cut off before its summary
check no_summary $design_file [write_log no_summary $all_pass ""] fails "no summary line"

# Check a log that lost a run
set outcomes [lreplace $all_pass end end ""]
check lost_run $design_file [write_log lost_run $outcomes "bench: $passed passed, 0 failed"] fails "runs in the log"

# Check RTL without assertions
set bare_rtl $work/bare.v
set channel [open $bare_rtl w]
puts $channel "module bare (input a, output b);\n    assign b = a;\nendmodule"
close $channel
set bare_design $work/bare.json
set channel [open $bare_design w]
puts $channel "{\"top\": \"bare\", \"files\": \[\"$bare_rtl\"\], \"bench\": {\"plusargs\": \[\"+test=one\"\]}}"
close $channel
set runs [list +test=one]
check no_assertions $bare_design [write_log no_assertions [list PASS] "bench: 1 passed, 0 failed"] fails "no named assertion"

puts "assertion_report_test: $passes passed, $failures failed"
exit [expr {$failures > 0}]
