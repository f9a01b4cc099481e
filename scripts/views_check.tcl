# Hand-off views check

# Usage: tclsh scripts/views_check.tcl LEVEL VIEWS_DIR LAYOUT_DEF OUT_DIR
# VIEWS_DIR holds the level's hand-off files and LAYOUT_DEF is its final
# layout, for the die. The report goes to OUT_DIR/views_check.rpt and the
# sessions' files to OUT_DIR/views_check/. VIEWS_COMMAND gives the timer's
# command line, openroad by default.
if {[llength $argv] != 4} {
    error "usage: tclsh scripts/views_check.tcl LEVEL VIEWS_DIR LAYOUT_DEF OUT_DIR"
}
lassign $argv level views def_file out_dir
if {[info exists env(VIEWS_COMMAND)]} {
    set command $env(VIEWS_COMMAND)
} else {
    set command "openroad -threads 2 -no_splash -exit"
}
if {![file isfile flow/settings/$level.tcl]} {
    error "views_check: no settings for level $level"
}
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set work $out_dir/views_check
set report $out_dir/views_check.rpt
file delete -force $work $report
file mkdir $work
set corners {slow typ fast}
set passes 0
set failures 0
set findings {}

# Record one outcome
proc judge {ok name text} {
    if {$ok} {
        set line "PASS $name: $text"
        incr ::passes
    } else {
        set line "FAIL $name: $text"
        incr ::failures
    }
    puts $line
    lappend ::findings $line
}

# Stop with the outcomes so far
proc give_up {} {
    set channel [open $::report w]
    puts $channel "Hand-off views of $::level\n\nViews:  $::views\nLayout: $::def_file\n"
    puts $channel "The check stopped at the first fault below.\n"
    puts $channel [join $::findings "\n"]
    puts $channel "\nviews_check $::level: $::passes passed, $::failures failed"
    close $channel
    puts "views_check: report in $::report"
    puts "views_check $::level: $::passes passed, $::failures failed"
    exit 1
}

# Name at most five items of a list
proc some {items} {
    set text [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} {
        append text ", ..."
    }
    return $text
}

# Items of one list that another lacks
proc missing {items from} {
    set lacking {}
    foreach item $items {
        if {![dict exists $from $item]} {
            lappend lacking $item
        }
    }
    return $lacking
}

# Read a whole file
proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

puts "views_check: $level from $views"

# Check that every hand-off file is there
set expected [list $level.gds $level.lef $level.v $level.func.sdc $level.scan_shift.sdc]
foreach corner $corners {
    lappend expected ${level}_$corner.lib ${level}_$corner.spef
}
set absent {}
foreach name $expected {
    if {![file isfile $views/$name] || ![file readable $views/$name]} {
        lappend absent $name
    }
}
if {![file isfile $def_file] || ![file readable $def_file]} {
    lappend absent $def_file
}
judge [expr {[llength $absent] == 0}] files \
    "[expr {[llength $expected] - [llength $absent]}] of [llength $expected] hand-off files and the layout[expr {[llength $absent] ? ", missing [some $absent]" : ""}]"
if {[llength $absent] > 0} {
    give_up
}

# Read the die from the layout's header
set channel [open $def_file]
set units ""
set die ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} {
        continue
    }
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;\s*$} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        break
    }
    if {[regexp {^\s*(COMPONENTS|PINS|ROW)\s} $line]} {
        break
    }
}
close $channel
if {$units eq "" || $die eq ""} {
    judge 0 layout "$def_file has no UNITS and rectangular DIEAREA in its header"
    give_up
}
lassign $die x0 y0 x1 y1
set die_width [expr {($x1 - $x0) / double($units)}]
set die_height [expr {($y1 - $y0) / double($units)}]
puts [format "views_check: die %.3f x %.3f um at (%d %d) from %s" $die_width $die_height $x0 $y0 $def_file]

# Read the ports of the routed netlist
# The header holds the port list and one declaration a line up to the
# first blank line. Any other line there stops the check.
set netlist [slurp $views/$level.v]
if {![regexp -indices "(?n)^module\\s+$level\\s*\\(" $netlist found]} {
    judge 0 netlist "$level.v has no module $level"
    give_up
}
set header_end [string first ");" $netlist [lindex $found 1]]
set port_list [string range $netlist [expr {[lindex $found 1] + 1}] [expr {$header_end - 1}]]
set port_names [lmap name [split $port_list ","] {string trim $name}]
set body_start [string first "\n\n" $netlist $header_end]
if {$header_end < 0 || $body_start < 0} {
    judge 0 netlist "the header of module $level in $level.v does not end"
    give_up
}
set declarations [split [string trim [string range $netlist [expr {$header_end + 2}] $body_start]] "\n"]
set ports {}
set buses {}
foreach line $declarations {
    if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;\s*$} $line -> direction msb lsb name]} {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            dict set ports "$name\[$bit\]" $direction
        }
        dict set buses $name [list $direction $msb $lsb]
    } elseif {[regexp {^\s*(input|output|inout)\s+(\w+)\s*;\s*$} $line -> direction name]} {
        dict set ports $name $direction
        dict set buses $name [list $direction]
    } else {
        judge 0 netlist "line of the $level.v header does not parse: [string trim $line]"
        give_up
    }
}
if {[lsort $port_names] ne [lsort [dict keys $buses]]} {
    judge 0 netlist "$level.v declares [dict size $buses] ports but lists [llength $port_names]"
    give_up
}

# Find the inputs that drive nothing inside
set used {}
foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?} [string range $netlist $body_start end]] {
    dict set used $token 1
}
unset netlist
set unused {}
dict for {port direction} $ports {
    regexp {^(\w+)} $port -> bus
    if {$direction eq "input" && ![dict exists $used $port] && ![dict exists $used $bus]} {
        lappend unused $port
    }
}
puts "views_check: $level.v has [dict size $ports] ports, [llength $unused] inputs drive nothing ([some $unused])"

# Read the clocks, constants and hold exceptions of each mode's constraints
# Each constraints file runs in an interpreter of its own where only the
# commands below do anything.
proc read_constraints {path} {
    set reader [interp create]
    $reader eval {
        set clocks {}
        set constants {}
        set no_hold {}
        proc get_ports {args} {return [lmap name [lindex $args end] {string cat port: $name}]}
        proc get_pins {args} {return [lmap name [lindex $args end] {string cat pin: $name}]}
        proc get_clocks {args} {return [lmap name [lindex $args end] {string cat clock: $name}]}
        proc ports_of {objects} {
            return [lmap {whole name} [regexp -all -inline {port:([^\s\{\}\\]+)} $objects] {set name}]
        }
        proc create_clock {args} {
            set options [dict create -waveform {}]
            set sources {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-name -period -waveform}} {
                    dict set options $word [lindex $args [incr index]]
                } else {
                    lappend sources $word
                }
            }
            foreach port [ports_of $sources] {
                lappend ::clocks [list $port [dict get $options -name] [dict get $options -period] [dict get $options -waveform]]
            }
        }
        proc set_case_analysis {value objects} {
            foreach port [ports_of $objects] {
                lappend ::constants $port
            }
        }
        proc set_false_path {args} {
            if {"-hold" in $args && "-to" ni $args && "-through" ni $args} {
                set from [lindex $args [expr {[lsearch $args -from] + 1}]]
                foreach port [ports_of $from] {
                    lappend ::no_hold $port
                }
            }
        }
        proc unknown {args} {}
    }
    $reader eval [list source $path]
    set result [$reader eval {list $clocks $constants $no_hold}]
    interp delete $reader
    return $result
}
foreach mode {func scan_shift} {
    if {[catch {read_constraints $views/$level.$mode.sdc} result]} {
        judge 0 constraints "$level.$mode.sdc does not read: $result"
        give_up
    }
    lassign $result clocks($mode) constants($mode) no_hold($mode)
}
set clock_ports [lsort -unique [lmap clock $clocks(func) {lindex $clock 0}]]
set any_clock_ports [lsort -unique [concat $clock_ports [lmap clock $clocks(scan_shift) {lindex $clock 0}]]]
puts "views_check: func clocks on [join $clock_ports " "], constants [join $constants(func) " "], no hold from [join $no_hold(func) " "]"

# Write the black box netlist and its clocks
set channel [open $work/box.v w]
puts $channel "module ${level}_box ([join $port_names ",\n    "]);"
dict for {name declaration} $buses {
    lassign $declaration direction msb lsb
    if {$msb eq ""} {
        puts $channel " $direction $name;"
    } else {
        puts $channel " $direction \[$msb:$lsb\] $name;"
    }
}
puts $channel " $level u_block ([join [lmap name $port_names {format ".%s(%s)" $name $name}] ",\n    "]);"
puts $channel "endmodule"
close $channel
set channel [open $work/box_clocks.tcl w]
foreach clock $clocks(func) {
    lassign $clock port name period waveform
    set options [list -name $name -period $period]
    if {$waveform ne ""} {
        lappend options -waveform $waveform
    }
    puts $channel "create_clock $options \[get_ports [list $port]\]"
    puts $channel [list set port_clock($port) $name]
}
close $channel

# Run one reading session
proc read_view {view} {
    set log $::work/$view.log
    set figures $::work/$view.figures
    puts "views_check: reading [expr {$view eq "lef" ? "$::level.lef" : "${::level}_$view.lib"}]"
    set start [clock seconds]
    set failed [catch {
        exec env LEVEL=$::level VIEW=$view VIEWS_DIR=$::views FIGURES=$figures \
            BOX_NETLIST=$::work/box.v BOX_CLOCKS=$::work/box_clocks.tcl \
            {*}$::command scripts/views_read.tcl > $log 2>@1
    } message]
    set text [slurp $log]
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR)[^\]]*\].*$} $text]
    if {$failed || [llength $warnings] > 0 || ![file isfile $figures]} {
        puts [string range $text end-3000 end]
        if {$failed} {
            lappend warnings [lindex [split $message "\n"] 0]
        }
        judge 0 "read $view" "the session [expr {$failed ? "failed" : "warned"}] ([some $warnings]), see $log"
        give_up
    }
    set lines {}
    foreach line [split [string trimright [slurp $figures] "\n"] "\n"] {
        if {[catch {llength $line}] || [llength $line] == 0} {
            judge 0 "read $view" "a figure line does not parse: $line"
            give_up
        }
        lappend lines $line
    }
    puts "views_check: [llength $lines] figures in [expr {[clock seconds] - $start}] s"
    return $lines
}

# Read the abstract
set lef_pins {}
set supply_pins {}
set obstructions {}
set macros {}
foreach line [read_view lef] {
    switch -- [lindex $line 0] {
        macro       {lappend macros [lrange $line 1 end]}
        size        {lassign [lrange $line 1 end] lef_width lef_height}
        pin         {
            lassign [lrange $line 1 end] name direction use shapes
            if {$use in {POWER GROUND}} {
                dict set supply_pins $name [list $use $shapes]
            } else {
                dict set lef_pins $name [list [string tolower $direction] $use $shapes]
            }
        }
        obstruction {dict lappend obstructions [lindex $line 1] [lrange $line 2 end]}
        default     {
            judge 0 "read lef" "unknown figure: $line"
            give_up
        }
    }
}

# Judge the macro and its size
lassign [lindex $macros 0] macro_name macro_class macro_count
judge [expr {[llength $macros] == 1 && $macro_name eq $level && $macro_class eq "BLOCK" && $macro_count == 1}] "lef macro" \
    "$level.lef defines $macro_count macro $macro_name of class $macro_class"
set tolerance [expr {0.5 / $units}]
judge [expr {abs($lef_width - $die_width) < $tolerance && abs($lef_height - $die_height) < $tolerance && $x0 == 0 && $y0 == 0}] "lef size" \
    [format "%.3f x %.3f um, the die is %.3f x %.3f um at (%d %d)" $lef_width $lef_height $die_width $die_height $x0 $y0]

# Judge the pins against the netlist's ports
set lacking [missing [dict keys $ports] $lef_pins]
set extra [missing [dict keys $lef_pins] $ports]
judge [expr {[llength $lacking] == 0 && [llength $extra] == 0}] "lef pins" \
    "[dict size $lef_pins] signal pins for [dict size $ports] netlist ports[expr {[llength $lacking] ? ", [llength $lacking] missing from the LEF ([some $lacking])" : ""}][expr {[llength $extra] ? ", [llength $extra] not in the netlist ([some $extra])" : ""}]"
set turned {}
dict for {name pin} $lef_pins {
    if {[dict exists $ports $name] && [lindex $pin 0] ne [dict get $ports $name]} {
        lappend turned "$name [lindex $pin 0]"
    }
}
judge [expr {[llength $turned] == 0}] "lef directions" \
    "[expr {[llength $turned] ? "[llength $turned] pins differ from the netlist ([some $turned])" : "every pin as in the netlist"}]"

# Judge the pin shapes
# Every layer is blocked over the whole outline, so a signal pin that does
# not reach the edge can't be reached.
regexp {^(\w+)-(\w+)$} $signal_layers -> signal_low signal_high
set stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set signal_stack [lrange $stack [lsearch $stack $signal_low] [lsearch $stack $signal_high]]
set inland {}
set off_layer {}
set edges [dict create west 0 east 0 north 0 south 0]
dict for {name pin} $lef_pins {
    set sides {}
    foreach shape [lindex $pin 2] {
        lassign $shape layer left bottom right top
        if {$layer ni $signal_stack} {
            lappend off_layer "$name $layer"
        }
        if {abs($left) < $tolerance} {lappend sides west}
        if {abs($right - $lef_width) < $tolerance} {lappend sides east}
        if {abs($top - $lef_height) < $tolerance} {lappend sides north}
        if {abs($bottom) < $tolerance} {lappend sides south}
    }
    if {[llength $sides] == 0} {
        lappend inland $name
    } else {
        dict incr edges [lindex $sides 0]
    }
}
judge [expr {[llength $inland] == 0 && [llength $off_layer] == 0}] "lef pin shapes" \
    "west [dict get $edges west], east [dict get $edges east], north [dict get $edges north], south [dict get $edges south] on $signal_layers[expr {[llength $inland] ? ", [llength $inland] off the edge ([some $inland])" : ""}][expr {[llength $off_layer] ? ", [llength $off_layer] on other layers ([some $off_layer])" : ""}]"

# Judge the supply pins
set supply_text {}
set supply_ok 1
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $supply_pins $name]} {
        lappend supply_text "$name missing"
        set supply_ok 0
        continue
    }
    lassign [dict get $supply_pins $name] found_use shapes
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    lappend supply_text "$name $found_use on [join $layers ", "] ([llength $shapes] shapes)"
    if {$found_use ne $use || $layers ne [lsort $supply_pin_layers]} {
        set supply_ok 0
    }
}
if {[dict size $supply_pins] != 2} {
    set supply_ok 0
}
judge $supply_ok "lef supply" "[join $supply_text "; "], expected on [join $supply_pin_layers ", "]"

# Judge the obstructions
# Every layer from Metal1 up to the level's highest signal or supply layer
# must be blocked over the whole outline.
set highest [lindex [lsort -command {apply {{a b} {expr {[lsearch $::stack $a] - [lsearch $::stack $b]}}}} [concat $signal_high $supply_pin_layers]] end]
set open_layers {}
foreach layer [lrange $stack 0 [lsearch $stack $highest]] {
    set whole 0
    if {[dict exists $obstructions $layer]} {
        foreach box [dict get $obstructions $layer] {
            lassign $box left bottom right top
            if {$left <= $tolerance && $bottom <= $tolerance && $right >= $lef_width - $tolerance && $top >= $lef_height - $tolerance} {
                set whole 1
            }
        }
    }
    if {!$whole} {
        lappend open_layers $layer
    }
}
judge [expr {[llength $open_layers] == 0}] "lef obstructions" \
    "[join [dict keys $obstructions] ", "] blocked[expr {[llength $open_layers] ? ", not over the whole outline on [join $open_layers ", "]" : " over the whole outline"}]"

# Read each corner's timing view in a session of its own
set lef_area [expr {$lef_width * $lef_height}]
foreach corner $corners {
    set libraries($corner) {}
    set cells($corner) {}
    set area($corner) ""
    set lib_pins($corner) {}
    set supplies($corner) {}
    set arcs($corner) {}
    set timed($corner) {}
    set arrival($corner) {}
    foreach line [read_view $corner] {
        switch -- [lindex $line 0] {
            library {set libraries($corner) [lrange $line 1 end]}
            cells   {set cells($corner) [lrange $line 1 end]}
            area    {set area($corner) [lindex $line 1]}
            pin     {dict set lib_pins($corner) [lindex $line 1] [lindex $line 2]}
            supply  {lappend supplies($corner) [lindex $line 1]}
            arc     {dict lappend arcs($corner) [lindex $line 1] [lrange $line 2 3]}
            timed   {dict set timed($corner) [lindex $line 1] [lindex $line 2]}
            arrival {dict set arrival($corner) [lindex $line 1] [lindex $line 2] [lindex $line 3]}
            default {
                judge 0 "read $corner" "unknown figure: $line"
                give_up
            }
        }
    }
}

# Judge each corner's library, cell, area and pins
foreach corner $corners {
    judge [expr {$libraries($corner) eq "${level}_$corner" && $cells($corner) eq "${level}_$corner/$level"}] "$corner cell" \
        "library [join $libraries($corner) ", "] with [join $cells($corner) ", "]"
    judge [expr {$area($corner) ne "" && $area($corner) <= $lef_area + 1.0}] "$corner area" \
        [format "%.0f um2, %.1f%% of the LEF outline's %.0f um2" $area($corner) [expr {100.0 * $area($corner) / $lef_area}] $lef_area]
    set lacking [missing [dict keys $lef_pins] $lib_pins($corner)]
    set extra [missing [dict keys $lib_pins($corner)] $lef_pins]
    set turned {}
    dict for {name direction} $lib_pins($corner) {
        if {[dict exists $lef_pins $name] && [lindex [dict get $lef_pins $name] 0] ne $direction} {
            lappend turned "$name $direction"
        }
    }
    judge [expr {[llength $lacking] == 0 && [llength $extra] == 0 && [llength $turned] == 0 && [lsort $supplies($corner)] eq {VDD VSS}}] "$corner pins" \
        "[dict size $lib_pins($corner)] pins and supply [join [lsort $supplies($corner)] ", "][expr {[llength $lacking] ? ", [llength $lacking] LEF pins missing ([some $lacking])" : ""}][expr {[llength $extra] ? ", [llength $extra] not in the LEF ([some $extra])" : ""}][expr {[llength $turned] ? ", [llength $turned] directions differ ([some $turned])" : ""}]"
}
set areas [lsort -unique [lmap corner $corners {set area($corner)}]]
judge [expr {[llength $areas] == 1}] "area" "[join [lmap value $areas {format %.0f $value}] ", "] um2 at the three corners"

# Judge each corner's arcs
# Clock pins are the start of every check and clock-to-output arc. An
# input that the mode holds constant, or that drives nothing, has no arc,
# and an input that the constraints free from hold has a setup arc alone.
foreach corner $corners {
    set found_clocks {}
    set no_setup {}
    set no_hold_arc {}
    set unexpected {}
    set no_output {}
    set through 0
    set expected_max 0
    set expected_min 0
    dict for {name direction} $lib_pins($corner) {
        set setup_from {}
        set hold_from {}
        set output_from {}
        set pin_arcs [expr {[dict exists $arcs($corner) $name] ? [dict get $arcs($corner) $name] : {}}]
        foreach arc $pin_arcs {
            lassign $arc role from
            if {$role in {setup recovery}} {
                lappend setup_from $from
                lappend found_clocks $from
            } elseif {$role in {hold removal}} {
                lappend hold_from $from
                lappend found_clocks $from
            } elseif {$role eq "Reg_Clk_to_Q"} {
                lappend output_from $from
                lappend found_clocks $from
            } elseif {$role eq "combinational"} {
                incr through
            }
        }
        if {$name in $any_clock_ports} {
            continue
        }
        if {$direction eq "output"} {
            if {[llength $output_from] == 0} {
                lappend no_output $name
            } else {
                incr expected_max
                incr expected_min
            }
        } elseif {$name in $constants(func) || $name in $unused} {
            if {[llength $setup_from] + [llength $hold_from] > 0} {
                lappend unexpected $name
            }
        } else {
            if {[llength $setup_from] == 0} {
                lappend no_setup $name
            } else {
                incr expected_max
            }
            if {$name ni $no_hold(func)} {
                if {[llength $hold_from] == 0} {
                    lappend no_hold_arc $name
                } else {
                    incr expected_min
                }
            } elseif {[llength $hold_from] > 0} {
                lappend unexpected $name
            }
        }
    }
    set found_clocks [lsort -unique $found_clocks]
    judge [expr {$found_clocks eq $clock_ports}] "$corner clock pins" \
        "[join $found_clocks ", "], the constraints' clock ports are [join $clock_ports ", "]"
    set text "$expected_max data pins timed to a clock, $through combinational arcs"
    if {[llength $no_output]} {append text ", [llength $no_output] outputs without a clock-to-output arc ([some $no_output])"}
    if {[llength $no_setup]} {append text ", [llength $no_setup] inputs without a setup arc ([some $no_setup])"}
    if {[llength $no_hold_arc]} {append text ", [llength $no_hold_arc] inputs without a hold arc ([some $no_hold_arc])"}
    if {[llength $unexpected]} {append text ", [llength $unexpected] pins with arcs that the constraints rule out ([some $unexpected])"}
    judge [expr {[llength $no_output] + [llength $no_setup] + [llength $no_hold_arc] + [llength $unexpected] == 0}] "$corner arcs" $text

    # Judge the black box timing
    set timed_max [expr {[dict exists $timed($corner) max] ? [dict get $timed($corner) max] : 0}]
    set timed_min [expr {[dict exists $timed($corner) min] ? [dict get $timed($corner) min] : 0}]
    judge [expr {$timed_max == $expected_max && $timed_min == $expected_min}] "$corner black box" \
        "report_checks through u_block timed $timed_max of $expected_max setup and $timed_min of $expected_min hold endpoints"
}

# Compare the clock-to-output delays of the corners
# A view written with another corner loaded carries that corner's delays.
set outputs [lsort [dict keys [dict get $arrival(slow) max]]]
set not_fast {}
set not_typ {}
set slowest ""
foreach output $outputs {
    set delays {}
    foreach corner $corners {
        if {![dict exists $arrival($corner) max $output]} {
            lappend delays ""
        } else {
            lappend delays [dict get $arrival($corner) max $output]
        }
    }
    lassign $delays slow typ fast
    if {$fast eq "" || $typ eq "" || $fast >= $typ || $fast >= $slow} {
        lappend not_fast $output
    } elseif {$typ >= $slow} {
        lappend not_typ $output
    }
    if {$slowest eq "" || $slow > [lindex $slowest 1]} {
        set slowest [list $output {*}$delays]
    }
}
set sample [lindex $outputs 0]
set sample_delays {}
foreach corner $corners {
    if {[dict exists $arrival($corner) max $sample]} {
        lappend sample_delays [format %.3f [dict get $arrival($corner) max $sample]]
    } else {
        lappend sample_delays none
    }
}
lassign $slowest slowest_name slowest_slow slowest_typ slowest_fast
set ordered [expr {[llength $outputs] - [llength $not_fast] - [llength $not_typ]}]
judge [expr {[llength $outputs] > 0 && $ordered == [llength $outputs]}] corners \
    "$ordered of [llength $outputs] outputs with clock-to-output delays in the order fast, typ, slow[expr {[llength $not_fast] ? ", [llength $not_fast] not faster at the fast corner ([some $not_fast])" : ""}][expr {[llength $not_typ] ? ", [llength $not_typ] not faster at typ than slow ([some $not_typ])" : ""}]"

# Write the report
set channel [open $report w]
puts $channel "Hand-off views of $level"
puts $channel ""
puts $channel "Views:  $views"
puts $channel "Layout: $def_file"
puts $channel ""
puts $channel [format "%-40s %s" "LEF macro" "$macro_name, class $macro_class"]
puts $channel [format "%-40s %.3f x %.3f um (%.0f um2), die %.3f x %.3f um" "LEF size" $lef_width $lef_height $lef_area $die_width $die_height]
puts $channel [format "%-40s %d signal, netlist ports %d" "LEF pins" [dict size $lef_pins] [dict size $ports]]
puts $channel [format "%-40s west %d, east %d, north %d, south %d" "LEF pins by edge" [dict get $edges west] [dict get $edges east] [dict get $edges north] [dict get $edges south]]
puts $channel [format "%-40s %s" "LEF supply pins" [join $supply_text "; "]]
puts $channel [format "%-40s %s" "LEF obstructions" [join [dict keys $obstructions] ", "]]
puts $channel [format "%-40s %s" "Inputs that drive nothing" [expr {[llength $unused] ? [join $unused ", "] : "none"}]]
puts $channel [format "%-40s %s" "Constant in func" [expr {[llength $constants(func)] ? [join $constants(func) ", "] : "none"}]]
puts $channel [format "%-40s %s" "Clock ports in func" [join $clock_ports ", "]]
puts $channel [format "%-40s %s" "No hold check from" [expr {[llength $no_hold(func)] ? [join $no_hold(func) ", "] : "none"}]]
puts $channel ""
puts $channel [format "%-40s %16s %16s %16s" "Liberty" slow typ fast]
puts $channel [format "%-40s %16s %16s %16s" "Library" {*}[lmap corner $corners {set libraries($corner)}]]
puts $channel [format "%-40s %16.0f %16.0f %16.0f" "Area (um2)" {*}[lmap corner $corners {set area($corner)}]]
puts $channel [format "%-40s %16d %16d %16d" "Pins" {*}[lmap corner $corners {dict size $lib_pins($corner)}]]
puts $channel [format "%-40s %16s %16s %16s" "Supply pins" {*}[lmap corner $corners {join [lsort $supplies($corner)] ,}]]
puts $channel [format "%-40s %16s %16s %16s" "Timed endpoints, setup" {*}[lmap corner $corners {expr {[dict exists $timed($corner) max] ? [dict get $timed($corner) max] : 0}}]]
puts $channel [format "%-40s %16s %16s %16s" "Timed endpoints, hold" {*}[lmap corner $corners {expr {[dict exists $timed($corner) min] ? [dict get $timed($corner) min] : 0}}]]
puts $channel [format "%-40s %16s %16s %16s" "Clock to output of $sample (ns)" {*}$sample_delays]
if {$slowest ne ""} {
    set slowest_delays {}
    foreach delay [lrange $slowest 1 end] {
        if {$delay eq ""} {
            lappend slowest_delays none
        } else {
            lappend slowest_delays [format %.3f $delay]
        }
    }
    puts $channel [format "%-40s %16s %16s %16s" "Slowest output, $slowest_name (ns)" {*}$slowest_delays]
}
puts $channel ""
puts $channel "Clock-to-output delays are the arrival at each output of the black box"
puts $channel "with propagated clocks, the level's own clock insertion included."
puts $channel ""
puts $channel [join $findings "\n"]
puts $channel ""
puts $channel "views_check $level: $passes passed, $failures failed"
close $channel
puts "views_check: report in $report"
puts "views_check $level: $passes passed, $failures failed"
exit [expr {$failures > 0}]
