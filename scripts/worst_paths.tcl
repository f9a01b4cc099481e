# Worst timing paths on record

# Usage: tclsh scripts/worst_paths.tcl BUILD OUTPUT [PATHS]
# BUILD holds the sign-off's folders (signoff/LEVEL/timing/MODE/CORNER) and
# the top's flat timing (mancos_tse/flat_timing and its logs). PATHS is the
# number of worst paths for each level and mode, 3 unless given.
package require json
set script worst_paths
set levels {tse_lane mancos_tse}
set modes {func scan_shift}
set checks {setup slow max hold fast min}

lassign $argv build output count
if {$count eq ""} {
    set count 3
}
if {$build eq "" || $output eq "" || ![string is integer -strict $count] || $count < 1} {
    puts stderr "usage: tclsh scripts/worst_paths.tcl BUILD OUTPUT \[PATHS\]"
    exit 2
}

# Stop with the reason
proc fail {text} {
    puts stderr "$::script: FAIL $text"
    exit 1
}

# Read a file that must exist and hold something
proc read_text {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[string trim $text] eq ""} {
        fail "$path is empty"
    }
    return $text
}

# Find the one corner folder of a role, such as slow_1p08V_125C
proc corner_folder {folder role} {
    set found [glob -nocomplain -type d $folder/${role}_*]
    if {[llength $found] != 1} {
        fail "[llength $found] folders match $folder/${role}_*, one expected"
    }
    return [lindex $found 0]
}

# Name the unit of a pin, such as u_reader or u_lane0/u_fill_writer
# Buffers that the repair added stand outside every unit and get none.
proc unit {pin} {
    if {[regexp {^\S+ \((in|out)\)$} $pin]} {
        return port
    }
    set instance [join [lrange [split [lindex $pin 0] /] 0 end-1] /]
    set names {}
    foreach part [split $instance /] {
        if {[regexp {^(u_[A-Za-z0-9_]+)(\.|$)} $part -> name]} {
            lappend names $name
        } else {
            break
        }
    }
    return [join $names /]
}

# Read every path of a report
# Each path becomes a dict. A line that fits no part of a path stops the
# script, so a changed or cut report never yields a short list.
proc read_paths {path level} {
    set lines [split [read_text $path] \n]
    set paths {}
    set state outside
    set number 0
    foreach line $lines {
        incr number
        set where "$path line $number"
        switch $state {
            outside {
                if {[regexp {^Startpoint: (\S+)\s*(.*)$} $line -> name text]} {
                    set current [dict create start $name start_text $text rows {} capture {} file $path line $number]
                    set state start
                } elseif {[string trim $line] eq "" || [regexp {^Flat timing of } $line]
                          || [regexp {^\[WARNING STA-\d+\] } $line] || $line eq "No paths found."} {
                    continue
                } else {
                    fail "$where: cannot read '$line' between paths"
                }
            }
            start {
                if {[regexp {^\s+(\(.*\))$} $line -> text]} {
                    dict set current start_text $text
                } elseif {[regexp {^Endpoint: (\S+)\s*(.*)$} $line -> name text]} {
                    dict set current end $name
                    dict set current end_text $text
                    set state end
                } else {
                    fail "$where: cannot read '$line' after the startpoint"
                }
            }
            end {
                if {[regexp {^\s+(\(.*\))$} $line -> text]} {
                    dict set current end_text $text
                } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
                    dict set current group $group
                } elseif {[regexp {^Path Type: (max|min)$} $line -> type]} {
                    dict set current type $type
                } elseif {[string trim $line] eq ""} {
                    continue
                } elseif {[regexp {^\s*(Fanout\s+Cap\s+Slew\s+)?Delay\s+Time\s+Description$} $line]} {
                    if {![dict exists $current group] || ![dict exists $current type]} {
                        fail "$where: path without its group or type"
                    }
                    set state rule
                } else {
                    fail "$where: cannot read '$line' in the path's header"
                }
            }
            rule {
                if {![regexp {^-+$} $line]} {
                    fail "$where: expected a rule under the column names, found '$line'"
                }
                set state arrival
            }
            arrival - required {
                if {$state eq "required" && [string trim $line] eq ""} {
                    continue
                }
                if {$state eq "required" && [regexp {^-+$} $line]} {
                    set state summary
                    continue
                }
                if {![regexp {^\s*((?:-?[0-9]+(?:\.[0-9]+)?\s+)+)(?:([\^v])\s+)?(\S.*)$} $line -> numbers edge text]} {
                    fail "$where: cannot read '$line' as a row of the path"
                }
                set numbers [regexp -all -inline {\S+} $numbers]
                set time [lindex $numbers end]
                set delay ""
                if {[llength $numbers] >= 2} {
                    set delay [lindex $numbers end-1]
                }
                set row [list $delay $time $edge [string trim $text]]
                if {$state eq "arrival"} {
                    if {[string trim $text] eq "data arrival time"} {
                        set state gap
                    } else {
                        dict lappend current rows $row
                    }
                } else {
                    dict lappend current capture $row
                }
            }
            gap {
                if {[string trim $line] ne ""} {
                    fail "$where: expected a blank line after the data arrival time, found '$line'"
                }
                set state required
            }
            summary {
                if {[regexp {^\s*-?[0-9.]+\s+data (required|arrival) time$} $line] || [regexp {^-+$} $line]} {
                    continue
                } elseif {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
                    dict set current slack $slack
                    lappend paths [finish_path $current $level]
                    set state outside
                } else {
                    fail "$where: cannot read '$line' before the slack"
                }
            }
        }
    }
    if {$state ne "outside"} {
        fail "$path ends inside the path that begins on line [dict get $current line]"
    }
    if {[llength $paths] == 0} {
        fail "$path holds no path"
    }
    return $paths
}

# Work out the data path, clocks and check of a path that has been read
proc finish_path {current level} {
    set where "[dict get $current file], path at line [dict get $current line]"
    set rows [dict get $current rows]
    set start [dict get $current start]

    # Find where the data path begins
    set first -1
    set input_delay ""
    set hidden_reference 0
    if {[string match "*input port*" [dict get $current start_text]]} {
        set first [lsearch -index 3 -exact $rows "input external delay"]
        if {$first >= 0} {
            set input_delay [lindex $rows $first 0]
        } else {
            # Some input paths print the reference clock only up to a clock gate and
            # then the first cell of the data path, with no port or delay row. The
            # data path then begins where the arrival jumps past a row's own delay.
            for {set index 1} {$index < [llength $rows]} {incr index} {
                lassign [lindex $rows $index] delay time
                set before [lindex $rows [expr {$index - 1}] 1]
                if {$delay ne "" && $time - $delay - $before > 0.0015} {
                    set first [expr {$index - 1}]
                    set input_delay [format %.4f [expr {$time - $delay - $before}]]
                    set hidden_reference 1
                    break
                }
            }
        }
    } else {
        set index 0
        foreach row $rows {
            if {[string first $start/ [lindex $row 3]] == 0} {
                set first $index
                break
            }
            incr index
        }
    }
    if {$first < 0} {
        fail "$where: no row where the data path of $start begins"
    }

    # Measure the launch and capture clock arrivals from their edges
    set launch ""
    set edge_row [lsearch -index 3 -regexp $rows {^clock \S+ \((rise|fall) edge\)$}]
    if {$edge_row >= 0 && $edge_row < $first && !$hidden_reference} {
        set reference [expr {$input_delay eq "" ? $first : $first - 1}]
        set launch [expr {[lindex $rows $reference 1] - [lindex $rows $edge_row 1]}]
    }
    set capture ""
    set check ""
    set check_row ""
    set bound ""
    set edge_time ""
    set clock_pin ""
    foreach row [dict get $current capture] {
        lassign $row delay time edge text
        if {[regexp {^clock \S+ \((rise|fall) edge\)$} $text]} {
            set edge_time $time
        } elseif {[regexp {^(max|min)_delay$} $text]} {
            set bound "$text $delay"
        } elseif {[regexp {^library (setup|hold|recovery|removal) time$} $text -> check]} {
            set check_row "$text $delay"
        } elseif {$text eq "output external delay"} {
            set check output
            set check_row "$text $delay"
        } elseif {$edge ne ""} {
            set clock_pin $time
        } elseif {$text ni {"clock source latency" "clock uncertainty" "clock reconvergence pessimism"
                            "clock network delay (propagated)" "clock network delay (ideal)" "data required time"}} {
            fail "$where: cannot read capture row '$text'"
        }
    }
    if {$check eq ""} {
        fail "$where: no check in the capture part of the path"
    }
    if {$edge_time ne "" && $clock_pin ne ""} {
        set capture [expr {$clock_pin - $edge_time}]
    }

    # Collect the stages of the data path
    set stages {}
    foreach row [lrange $rows [expr {$first + 1}] end] {
        lassign $row delay time edge text
        if {$edge eq "" || ![regexp {^\S+ \(\S+\)$} $text]} {
            fail "$where: cannot read data row '$text'"
        }
        lappend stages [list $delay $text]
    }
    if {[llength $stages] == 0} {
        fail "$where: the data path has no stage"
    }

    # Name the units along the data path
    # A startpoint or endpoint outside every unit belongs to the level, and
    # a lane's own buffers next to one of its units add nothing.
    set units {}
    set last [expr {[llength $stages] - 1}]
    set index -1
    foreach stage $stages {
        incr index
        set name [unit [lindex $stage 1]]
        if {$name eq "" && ($index == 0 || $index == $last)} {
            set name $level
        }
        set previous [lindex $units end]
        if {$name eq "" || $name eq $previous || [string first $name/ $previous] == 0} {
            continue
        }
        if {$previous ne "" && [string first $previous/ $name] == 0} {
            lset units end $name
        } else {
            lappend units $name
        }
    }

    set digits [string length [lindex [split [dict get $current slack] .] 1]]
    dict set current digits $digits
    dict set current check $check
    dict set current check_row $check_row
    dict set current bound $bound
    dict set current input_delay $input_delay
    dict set current hidden_reference $hidden_reference
    dict set current launch $launch
    dict set current capture $capture
    dict set current stages $stages
    dict set current units $units
    dict set current end_pin [lindex $stages end 1]
    return $current
}

# Write one path as three lines of text
proc describe {path} {
    set digits [dict get $path digits]
    set slack [dict get $path slack]
    set lines {}
    lappend lines [format "%s%s %s %s (%s): %s -> %s" [expr {$slack < 0 ? "" : "+"}] $slack \
        [dict get $path check] [dict get $path group] [dict get $path type] \
        [dict get $path start] [dict get $path end_pin]]
    set facts [list "units [join [dict get $path units] {, }]" "[llength [dict get $path stages]] stages"]
    if {[dict get $path hidden_reference]} {
        lappend facts "input external delay and unprinted reference clock [dict get $path input_delay]"
    } elseif {[dict get $path input_delay] ne ""} {
        lappend facts "input external delay [dict get $path input_delay]"
    }
    if {[dict get $path bound] ne ""} {
        lappend facts [dict get $path bound]
    }
    set clocks {}
    foreach key {launch capture} {
        set value [dict get $path $key]
        if {$value eq ""} {
            lappend clocks none
        } else {
            lappend clocks [format %.${digits}f $value]
        }
    }
    lappend facts "clock arrival [join $clocks { / }]" [dict get $path check_row]
    lappend lines "    [join $facts {; }]"
    set largest {}
    foreach stage [lrange [lsort -real -decreasing -index 0 [dict get $path stages]] 0 2] {
        lappend largest [join $stage " "]
    }
    lappend lines "    largest [join $largest {, }]"
    return [join $lines \n]
}

# Place a flat path in a boundary selection of the flat timing
proc selection {path} {
    set start [dict get $path start]
    set end [dict get $path end]
    set from_lane [regexp {^(u_lane[0-9]+)/} $start -> from]
    set to_lane [regexp {^(u_lane[0-9]+)/} $end -> to]
    if {[string match u_fill_port.* $start] && $to_lane} {
        return "fill port to $to"
    }
    if {$from_lane && $to_lane && $from ne $to} {
        return "fill $from to $to"
    }
    if {$from_lane && [string match u_merge.* $end]} {
        return "$from to merge"
    }
    if {[string match u_merge.* $start] && [string match u_seq.* $end]} {
        return "merge to sequence unit"
    }
    return ""
}

# Remove the last excerpts, so that a failed run leaves none behind
file delete -force $output
set text [list "Worst paths of the sign-off and the flat timing in $build"]

# Read the sign-off's reports
# Each report holds the worst paths of every path group, which covers the
# worst paths of the whole report only while PATHS is no more than the
# paths that a group holds. The worst path must match the sign-off's own
# figure, so a report that lost paths is caught.
foreach level $levels {
    set summary $build/signoff/$level/report.json
    puts "$script: reading $summary"
    if {[catch {json::json2dict [read_text $summary]} result] || ![dict exists $result figures]} {
        fail "$summary holds no figures"
    }
    set figures [dict get $result figures]
    foreach mode $modes {
        foreach {check role type} $checks {
            set folder [corner_folder $build/signoff/$level/timing/$mode $role]
            set report $folder/$check.rpt
            puts "$script: reading $report"
            set paths [read_paths $report $level]
            set groups [dict create]
            foreach path $paths {
                if {[dict get $path type] ne $type} {
                    fail "$report line [dict get $path line] holds a [dict get $path type] path, $type expected"
                }
                dict incr groups [dict get $path group]
            }
            set deepest [tcl::mathfunc::max {*}[dict values $groups]]
            if {$count > $deepest} {
                fail "$report holds $deepest paths a group, fewer than the $count asked for"
            }
            set sorted [lsort -real -index 1 [lmap path $paths {list $path [dict get $path slack]}]]
            set worst [lrange $sorted 0 [expr {$count - 1}]]

            # Compare with the sign-off's figure, which may leave out the
            # recovery and removal checks
            set key ${check}_slack_${mode}_[file tail $folder]_ns
            if {![dict exists $figures $key]} {
                fail "$summary has no figure $key"
            }
            set figure [dict get $figures $key]
            set matched 0
            foreach entry $sorted {
                if {[dict get [lindex $entry 0] check] in [list $check output]} {
                    set matched [expr {abs([lindex $entry 1] - $figure) < 0.0001}]
                    break
                }
            }
            if {!$matched && abs([lindex $sorted 0 1] - $figure) >= 0.0001} {
                fail "$report has no worst path of $figure ns, the sign-off's $key"
            }

            set plural [expr {[dict size $groups] == 1 ? "group" : "groups"}]
            lappend text "" "$level, $mode, $check at [file tail $folder], worst of [llength $paths] paths in [dict size $groups] path $plural"
            foreach entry $worst {
                lappend text [describe [lindex $entry 0]]
            }
            puts "$script: $level $mode $check worst [lindex $worst 0 1] ns, as the sign-off's figure"
        }
    }
}

# Read the flat timing
# The flat report has the worst path of each selection that the log
# judges, and each selection's path must agree with its line in the log.
foreach mode $modes {
    foreach {check role type} $checks {
        set log $build/mancos_tse/flat_timing_${mode}_$role.log
        set report $build/mancos_tse/flat_timing/$mode.$role.rpt
        puts "$script: reading $log"
        set judged {}
        set summary 0
        foreach line [split [read_text $log] \n] {
            if {[regexp "^(PASS|FAIL) $check (.+): WNS (-?\[0-9.\]+) ns" $line -> outcome name slack]} {
                if {[string match "to *" $name]} {
                    continue
                }
                if {[lsearch -index 0 -exact $judged $name] >= 0} {
                    fail "$log judges $check $name twice"
                }
                lappend judged [list $name $slack]
            } elseif {[regexp {^flat_timing: \d+ passed, \d+ failed$} $line]} {
                set summary 1
            }
        }
        if {!$summary} {
            fail "$log has no summary line, so the flat timing did not finish"
        }
        if {[llength $judged] == 0} {
            fail "$log judges no $check selection"
        }
        puts "$script: reading $report"
        set paths [read_paths $report mancos_tse]
        lappend text "" "flat, $mode, $check at $role, worst path of each selection"
        foreach entry $judged {
            lassign $entry name slack
            set found ""
            foreach path $paths {
                if {[dict get $path type] ne $type || ($name ne "all paths" && [selection $path] ne $name)} {
                    continue
                }
                if {$found eq "" || [dict get $path slack] < [dict get $found slack]} {
                    set found $path
                }
            }
            if {$found eq ""} {
                fail "$report has no $check path for '$name', which $log judges"
            }
            if {abs([dict get $found slack] - $slack) > 0.006} {
                fail "$report gives $check of '$name' as [dict get $found slack] ns, $log as $slack ns"
            }
            lappend text "$name, WNS $slack ns" [describe $found]
        }
        puts "$script: flat $mode $check, [llength $judged] selections"
    }
}

# Write the excerpts
set channel [open $output w]
puts $channel [join $text \n]
close $channel
puts "$script: wrote $output"
