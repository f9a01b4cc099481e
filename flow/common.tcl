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
