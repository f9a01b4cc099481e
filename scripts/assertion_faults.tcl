# Bench assertions on broken inputs

# Usage: tclsh scripts/assertion_faults.tcl JOBS.json BENCH_SCRIPT WORK_FOLDER
# Each job patches a scratch copy of the sources and runs one bench run on it,
# which must fail with an error from every assertion that the job names.
package require json
lassign $argv jobs_file bench_script work
set root [pwd]
set bench_script [file normalize $bench_script]
set channel [open $jobs_file]
set jobs [json::json2dict [read $channel]]
close $channel
set passes 0
set failures 0

foreach job $jobs {
    set name [dict get $job name]
    set run [dict get $job run]
    puts "assertion_faults: $name, [dict get $job mutant]"

    # Copy the sources and apply the patch
    set scratch [file normalize $work/$name]
    file delete -force $scratch
    file mkdir $scratch/tests
    foreach folder {rtl tb designs} {
        file copy $root/$folder $scratch/$folder
    }
    file copy $root/tests/cases $scratch/tests/cases
    if {[catch {exec patch -s -p1 -d $scratch -i [file normalize [dict get $job patch]]} message]} {
        puts $message
        puts "FAIL $name: [dict get $job patch] does not apply"
        incr failures
        continue
    }

    # Run the bench once in the copy
    cd $scratch
    catch {exec tclsh $bench_script designs/mancos_tse.json $run >& bench.log}
    cd $root
    set channel [open $scratch/bench.log]
    set lines [split [read $channel] \n]
    close $channel

    # Check the verdict and the named assertions
    set problems {}
    if {[lsearch -exact $lines "FAIL bench $run"] < 0} {
        lappend problems "run $run did not fail"
    }
    foreach label [dict get $job expect] {
        set hits [lsearch -all -inline $lines "* ERROR: $label:*"]
        if {[llength $hits] == 0} {
            lappend problems "no error from $label"
        }
        foreach line [lrange $hits 0 1] {
            puts "  $line"
        }
    }
    if {[llength $problems]} {
        puts "FAIL $name: [join $problems {, }], see $scratch/bench.log"
        incr failures
    } else {
        puts "PASS $name: $run fails on [join [dict get $job expect] { and }]"
        incr passes
    }
}

puts "assertion_faults: $passes passed, $failures failed"
exit [expr {$failures > 0}]
