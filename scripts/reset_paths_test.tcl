# Reset path check on a broken input

# Usage: tclsh scripts/reset_paths_test.tcl SDC_DIR WORK_FOLDER
# TIMING_COMMAND gives the router's command line for the check, and the
# environment the netlists and parasitics as for the check itself. With
# the mode's constraints the routed top passes; with pclk's period cut to
# 1.5 ns both paths are longer than their bounds and the check must fail.
lassign $argv sdc_dir work
file mkdir $work
set passes 0
set failures 0

# Run the check on one folder of constraints, which must end as expected
proc check {name sdcs expect patterns} {
    puts "reset_paths_test: $name"
    set failed [catch {
        exec env CORNER=slow SDC_DIR=$sdcs REPORT=$::work/$name/slow.rpt {*}$::env(TIMING_COMMAND) 2>@1
    } output]
    set outcome [expr {$failed ? "fails" : "passes"}]
    set found 1
    foreach line [split $output \n] {
        if {[regexp {^(PASS|FAIL) } $line]} {
            puts "  $line"
        }
    }
    foreach pattern $patterns {
        if {[string first $pattern $output] < 0} {
            set found 0
        }
    }
    if {$outcome eq $expect && $found} {
        puts "PASS $name: the check $outcome with \"[join $patterns {" and "}]\""
        incr ::passes
    } else {
        puts $output
        puts "FAIL $name: the check $outcome, expected it to $expect with \"[join $patterns {" and "}]\""
        incr ::failures
    }
}

check clean $sdc_dir passes {"PASS rst_n_to_first_stage" "PASS presetn_to_irq"}

# Cut pclk's period in a copy of the constraints
set short $work/short_pclk
file mkdir $short
foreach file [glob -directory $sdc_dir *.sdc] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[file tail $file] eq "mancos_tse.func.sdc"} {
        set cut [regsub {(create_clock -name pclk -period) 20\.0 } $text {\1 1.5 }]
        if {$cut eq $text} {
            puts "FAIL short_pclk: pclk's period was not found in $file"
            exit 1
        }
        set text $cut
    }
    set channel [open $short/[file tail $file] w]
    puts -nonewline $channel $text
    close $channel
}
check short_pclk $short fails {"FAIL rst_n_to_first_stage" "FAIL presetn_to_irq"}

puts "reset_paths_test: $passes passed, $failures failed"
exit [expr {$failures > 0}]
