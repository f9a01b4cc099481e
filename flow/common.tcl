# Stage set-up

source flow/settings/kit.tcl
source flow/settings/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

# Read the physical views
proc read_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    foreach lef $::block_lefs {
        read_lef $lef
    }
}

# Read the timing views of one corner
proc read_libs {corner} {
    read_liberty $::cell_lib($corner)
    read_liberty $::sram_lib($corner)
    foreach {block_corner lib} $::block_libs {
        if {$block_corner eq $corner} {
            read_liberty $lib
        }
    }
}

# Read the constraints and the wire values
proc read_constraints {} {
    read_sdc $::env(SDC)
    source $::rc_script
}

# Stop on endpoints that no constraint reaches, or registers without a clock
proc check_constraints {report} {
    check_setup -unconstrained_endpoints -no_clock -verbose > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[regexp -nocase {unconstrained|unclocked|no clock} $text]} {
        puts $text
        error "the constraints leave endpoints untimed (see $report)"
    }
    puts "constraints: every endpoint is timed"
}

# Find one macro instance by the end of its hierarchical name
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${pattern}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Let the cells that a step added join the region of the cells they serve
# Legalizing keeps the cells of a region inside it and every other cell
# outside, so a tree buffer, repair buffer or antenna cell among the fill
# port's registers would otherwise be pushed out of the fill column. A
# cell within region_reach of a region joins it when every cell that its
# output drives is in the region, or, without an output, when the driver
# of its net is.
proc join_regions {} {
    set block [ord::get_db_block]
    set reach [expr {round($::region_reach * [$block getDbUnitsPerMicron])}]
    set areas {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $areas] == 0} {
        return
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        set near 0
        foreach area $areas {
            lassign $area x0 y0 x1 y1
            if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
                set near 1
            }
        }
        if {!$near} {
            continue
        }
        set drives {}
        set driven_by {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || [[[$other getInst] getMaster] isBlock]} {
                    continue
                }
                if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                    lappend drives [[$other getInst] getGroup]
                } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
                    lappend driven_by [[$other getInst] getGroup]
                }
            }
        }
        set groups [lsort -unique [expr {[llength $drives] > 0 ? $drives : $driven_by}]]
        if {[llength $groups] == 1 && $groups ne "NULL"} {
            $groups addInst $inst
            incr joined
        }
    }
    puts "regions: $joined added cells join the region of the cells they serve"
}
