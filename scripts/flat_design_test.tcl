# Flat timing and clock checks on broken inputs

# Usage: tclsh scripts/flat_design_test.tcl TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF WORK_FOLDER
# TIMING_COMMAND gives the timer's command line, sta by default.
if {[llength $argv] != 5} {
    error "usage: tclsh scripts/flat_design_test.tcl TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF WORK_FOLDER"
}
lassign $argv top_netlist top_spef lane_netlist lane_spef work
file mkdir $work
if {[info exists env(TIMING_COMMAND)]} {
    set command $env(TIMING_COMMAND)
} else {
    set command "sta -threads 4 -no_splash -exit"
}
set passes 0
set failures 0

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

# Run one script on the flat design and keep its output
# The settings are NAME=VALUE words that replace the good inputs.
proc run_check {script name settings} {
    puts "flat_design_test: $script with $name inputs"
    set inputs [list CORNER=slow TOP_NETLIST=$::top_netlist TOP_SPEF=$::top_spef \
        LANE_NETLIST=$::lane_netlist LANE_SPEF=$::lane_spef REPORT=$::work/$name/$script.rpt]
    set failed [catch {
        exec env {*}$inputs {*}$settings {*}$::command scripts/$script.tcl 2>@1
    } output]
    set channel [open $::work/$name.log w]
    puts $channel $output
    close $channel
    foreach line [split $output "\n"] {
        if {[regexp {^(FAIL|Error)} $line]} {
            puts "  $line"
        }
    }
    return [list $failed $output]
}

# Judge a run that must fail with a given message
proc must_fail {script name settings pattern} {
    lassign [run_check $script $name $settings] failed output
    result [expr {$failed && [string first $pattern $output] >= 0}] "broken $name" \
        "$script [expr {$failed ? "fails" : "passes"}], expected \"$pattern\", see $::work/$name.log"
    return $output
}

# Write a copy of the lane parasitics with some nets made heavier
# Net names may stand in the file's name map as numbers.
proc heavier {name pattern scale} {
    set channel [open $::lane_spef]
    set lines [split [read $channel] "\n"]
    close $channel
    set names [dict create]
    set factor 1
    set section ""
    set changed 0
    set path $::work/$name.spef
    set channel [open $path w]
    foreach line $lines {
        if {$section eq "NAME_MAP" && [regexp {^(\*\d+) (\S+)$} $line -> index net]} {
            dict set names $index $net
        } elseif {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
            if {[dict exists $names $net]} {
                set net [dict get $names $net]
            }
            set section ""
            set factor [expr {[string match $pattern $net] ? $scale : 1}]
            if {$factor > 1} {
                set line "*D_NET $net [expr {$total * $factor}]"
                incr changed
            }
        } elseif {[regexp {^\*(\S+)} $line -> keyword]} {
            set section $keyword
        } elseif {$section eq "CAP" && $factor > 1 && [regexp {^(.*) (\S+)$} $line -> head value]} {
            set line "$head [expr {$value * $factor}]"
        }
        puts $channel $line
    }
    close $channel
    if {$changed == 0} {
        error "flat_design_test: no net of $::lane_spef matches $pattern"
    }
    puts "flat_design_test: $changed nets matching $pattern made $scale times heavier in $path"
    return $path
}

# Time without a parasitics file
must_fail flat_timing missing [list MODE=func CLOCKS=ideal LANE_SPEF=$work/no_such.spef] "is missing"

# Time with a parasitics file cut short
# Half the lane's nets then lack parasitics.
set channel [open $lane_spef]
set good [read $channel]
close $channel
set cut [string first "\n*D_NET " $good [expr {[string length $good] / 2}]]
set channel [open $work/cut.spef w]
puts -nonewline $channel [string range $good 0 $cut]
close $channel
unset good
must_fail flat_timing cut [list MODE=func CLOCKS=ideal LANE_SPEF=$work/cut.spef] "without parasitics"

# Time with a heavier fill bus
# A thousand times the load makes every hop miss setup.
set spef [heavier heavy_fill fill_out_* 1000]
must_fail flat_timing heavy_fill [list MODE=func CLOCKS=ideal LANE_SPEF=$spef] "FAIL setup fill "

# Check the clocks without a netlist
must_fail clock_tree_report no_netlist [list TOP_NETLIST=$work/no_such.v] "is missing"

# Check the clocks with a heavier clk_fill net
# The lane's clk_fill port net takes ten thousand times its load. The
# figure must grow beyond that of the good inputs, which fail as well
# while the layout has no clock tree.
lassign [run_check clock_tree_report good {}] failed output
if {![regexp {insertion clk_fill: ([0-9.]+) ns} $output -> good_insertion]} {
    error "flat_design_test: the good run gives no clk_fill insertion, see $work/good.log"
}
set spef [heavier heavy_clock clk_fill 10000]
set output [must_fail clock_tree_report heavy_clock [list LANE_SPEF=$spef] "FAIL insertion clk_fill"]
if {![regexp {insertion clk_fill: ([0-9.]+) ns} $output -> heavy_insertion]} {
    set heavy_insertion 0
}
result [expr {$heavy_insertion > $good_insertion + 1.0}] "broken heavy_clock" \
    "clk_fill insertion $heavy_insertion ns against $good_insertion ns with the good inputs"

puts "flat_design_test: $passes passed, $failures failed"
exit [expr {$failures > 0}]
