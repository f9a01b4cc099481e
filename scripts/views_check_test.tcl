# Hand-off views check on broken copies

# Usage: tclsh scripts/views_check_test.tcl LEVEL VIEWS_DIR LAYOUT_DEF WORK_FOLDER
# VIEWS_COMMAND gives the timer's command line, as for the check. Each case
# copies the level's views, which the check reads, and links the layout
# and parasitics, whose presence alone it checks.
if {[llength $argv] != 4} {
    error "usage: tclsh scripts/views_check_test.tcl LEVEL VIEWS_DIR LAYOUT_DEF WORK_FOLDER"
}
lassign $argv level views def_file work
file delete -force $work
file mkdir $work
set passes 0
set failures 0

# Read and write whole files
proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Copy the views for one case
proc copy_views {name} {
    set folder $::work/$name/views
    file mkdir $folder
    foreach path [glob -directory $::views $::level.* ${::level}_*] {
        set tail [file tail $path]
        if {[file extension $tail] in {.gds .spef}} {
            file link -symbolic $folder/$tail [file normalize $path]
        } else {
            file copy $path $folder/$tail
        }
    }
    return $folder
}

# Run the check, which must end as expected
proc check {name folder expect pattern} {
    puts "views_check_test: $name"
    set failed [catch {
        exec tclsh scripts/views_check.tcl $::level $folder $::def_file $::work/$name 2>@1
    } output]
    set outcome [expr {$failed ? "fails" : "passes"}]
    foreach line [split $output "\n"] {
        if {[regexp {^(FAIL|views_check )} $line]} {
            puts "  $line"
        }
    }
    if {$outcome eq $expect && [string first $pattern $output] >= 0} {
        puts "PASS $name: the check $outcome with \"$pattern\""
        incr ::passes
    } else {
        puts $output
        puts "FAIL $name: the check $outcome, expected it to $expect with \"$pattern\""
        incr ::failures
    }
}

# Read the good views
check good [copy_views good] passes " 0 failed"

# Take the first signal pin out of the abstract
set folder [copy_views lost_pin]
set text [slurp $folder/$level.lef]
if {![regexp -indices {\n  PIN ([^\s]+)\n} $text found name_span]} {
    error "views_check_test: no pin in $level.lef"
}
set pin [string range $text {*}$name_span]
set end [string first "\n  END $pin\n" $text [lindex $found 1]]
spill $folder/$level.lef [string replace $text [lindex $found 0] [expr {$end + [string length "\n  END $pin"] - 1}]]
puts "views_check_test: removed pin $pin from $level.lef"
check lost_pin $folder fails "missing from the LEF ($pin)"

# Take the first hold arc out of the slow timing view
set folder [copy_views lost_arc]
set text [slurp $folder/${level}_slow.lib]
set hold [string first "timing_type : hold_rising;" $text]
if {$hold < 0} {
    error "views_check_test: no hold arc in ${level}_slow.lib"
}
set start [string last "timing() \{" $text $hold]
set depth 0
for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
        incr depth
    } elseif {$char eq "\}" && [incr depth -1] == 0} {
        break
    }
}
regexp {^pin\("([^"]+)"\)} [string range $text [string last "pin(\"" $text $start] end] -> pin
spill $folder/${level}_slow.lib [string replace $text $start $index]
puts "views_check_test: removed the hold arc of $pin from ${level}_slow.lib"
check lost_arc $folder fails "inputs without a hold arc ($pin)"

# Give the fast view the slow delays
set folder [copy_views slow_as_fast]
set text [slurp $folder/${level}_slow.lib]
spill $folder/${level}_fast.lib [string map [list "library (${level}_slow)" "library (${level}_fast)"] $text]
puts "views_check_test: wrote the slow view as ${level}_fast.lib"
check slow_as_fast $folder fails "not faster at the fast corner"

# Leave one parasitics file out
set folder [copy_views lost_file]
file delete $folder/${level}_typ.spef
check lost_file $folder fails "missing ${level}_typ.spef"

puts "views_check_test: $passes passed, $failures failed"
exit [expr {$failures > 0}]
