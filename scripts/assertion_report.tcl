# Assertion results

# Usage: tclsh scripts/assertion_report.tcl DESIGN.json BENCH_LOG REPORT
# Lists every named assertion of the design's RTL and of its bench, and the
# outcome of each testbench run. A failed assertion fails its run, with an
# error from the simulator in the RTL and BENCH FAIL in the bench, so a run
# passes only if none of them failed in it. Fails on a failed or missing
# run, a log without its summary line, or RTL without assertions.
package require json
lassign $argv design_file log_file report_file

set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel

# Find the named assertions of some files
proc named_assertions {files} {
    set found {}
    foreach file $files {
        set channel [open $file]
        set number 0
        set module ""
        foreach line [split [read $channel] \n] {
            incr number
            if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
                set module $name
            }
            if {[regexp {^\s*(\w+)\s*:\s*assert\M} $line -> label]} {
                lappend found [list $label $module $file:$number]
            }
        }
        close $channel
    }
    return $found
}
set assertions [named_assertions [dict get $design files]]
puts "assertions: [llength $assertions] named assertions in [llength [dict get $design files]] files"

# The bench's own assertions judge the bench and its bus models
set bench_files {}
if {[dict exists $design bench files]} {
    set bench_files [dict get $design bench files]
}
set bench_assertions [named_assertions $bench_files]
puts "assertions: [llength $bench_assertions] named assertions in the bench"

# Read the bench runs
set expected [llength [dict get $design bench plusargs]]
set runs {}
set summary ""
set channel [open $log_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^(PASS|FAIL) bench (.*)$} $line -> outcome plusargs]} {
        lappend runs [list $outcome $plusargs]
    } elseif {[regexp {^bench: (\d+) passed, (\d+) failed$} $line -> passed failed]} {
        set summary [list $passed $failed]
    }
}
close $channel

set problems {}
if {[llength $assertions] == 0} {
    lappend problems "no named assertion found in the RTL"
}
if {$summary eq ""} {
    lappend problems "no summary line in $log_file"
}
set passes 0
foreach run $runs {
    if {[lindex $run 0] eq "PASS"} {
        incr passes
    } else {
        lappend problems "run [lindex $run 1] failed"
    }
}
if {[llength $runs] != $expected} {
    lappend problems "[llength $runs] runs in the log, $expected in the bench"
}
if {$summary ne "" && $summary ne [list $passes [expr {[llength $runs] - $passes}]]} {
    lappend problems "summary line says [lindex $summary 0] passed and [lindex $summary 1] failed"
}
puts "assertions: $passes of $expected bench runs passed"

# Write the report
set channel [open $report_file w]
puts $channel "Assertion results of the [dict get $design top] testbench"
puts $channel "Bench log: $log_file"
puts $channel ""
puts $channel "Bench runs (each ends with an error on a failed assertion):"
foreach run $runs {
    puts $channel [format "  %-5s %s" {*}$run]
}
puts $channel ""
puts $channel "Named assertions, compiled into every run:"
foreach assertion $assertions {
    puts $channel [format "  %-20s %-18s %s" {*}$assertion]
}
puts $channel ""
if {[llength $bench_assertions]} {
    puts $channel "Named assertions of the bench, checked in every run:"
    foreach assertion $bench_assertions {
        puts $channel [format "  %-24s %-14s %s" {*}$assertion]
    }
    puts $channel ""
}
foreach problem $problems {
    puts $channel "FAIL $problem"
    puts "assertions: FAIL $problem"
}
set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts $channel "assertions: $result"
close $channel
puts "assertions: $result, report in $report_file"
exit [expr {[llength $problems] > 0}]
