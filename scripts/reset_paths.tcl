# Reset assertion paths of the interrupt on the routed top

# Usage: CORNER=slow TOP_NETLIST=... TOP_SPEF=... LANE_NETLIST=... LANE_SPEF=... \
#     SDC_DIR=... REPORT=build/mancos_tse/reset_paths/slow.rpt \
#     sta -exit scripts/reset_paths.tcl
#
# The assertion of rst_n and presetn reaches the interrupt's registers
# through the clear arcs of the reset synchronizers and of the registers
# themselves. These paths end on no clocked check, so sign-off gives them
# no slack (design review, row I4). This check measures them at the
# corner given, with the clear arcs timed:
#   rst_n   to the D pin of the irq synchronizer's first stage, through
#           the clear of the masked level, against one pclk period less
#           that stage's setup time, so that the first stage takes the
#           low level by the second pclk edge after rst_n asserts and irq
#           falls by the fourth (Interface specification, "Interrupt
#           (release 1.2)");
#   presetn to the irq port, through the clear of the pin register,
#           against one pclk period, so that irq is low within the first
#           pclk cycle of presetn asserting.
# The first bound is the specification's; the second is the project's own
# reading of "low while presetn is low".
set script reset_paths
set mode func
set clocks propagated
source scripts/flat_design.tcl
set report [argument REPORT]
set failures 0
set passes 0

proc result {ok name text} {
    if {$ok} {
        puts "PASS $name: $text"
        incr ::passes
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
}

# Find exactly one object, or stop
proc one {kind pattern} {
    set found [get_$kind -quiet $pattern]
    if {[llength $found] != 1} {
        error "$::script: [llength $found] $kind match $pattern, expected 1"
    }
    return $found
}

# Time the preset and clear arcs
set sta_preset_clear_arcs_enabled 1

set pclk [one clocks pclk]
set pclk_period [get_property $pclk period]
set first_stage [one cells {u_apb_regs.u_sync_irq.stage1*}]
set first_d [one pins "[get_full_name $first_stage]/D"]
set pin_register [one cells {u_apb_regs.irq_pin$*}]
puts "$script: pclk period $pclk_period ns, first stage [get_full_name $first_stage],\
    pin register [get_full_name $pin_register]"

# Report one reset path and return its arrival and, for a register's
# input, the library setup time from the same report
set channel [open $report w]
proc measure {name from to through} {
    set paths [find_timing_paths -path_delay max -from $from -through $through -to $to -unconstrained]
    if {[llength $paths] != 1} {
        error "$::script: $name: [llength $paths] paths found, expected 1"
    }
    set arrival [get_property $paths arrival]
    if {$arrival eq "" || ![string is double $arrival]} {
        error "$::script: $name: the path has no arrival ($arrival)"
    }
    set path_file [file join $::report_dir $::script.$name.$::corner.rpt]
    report_checks -path_delay max -from $from -through $through -to $to -unconstrained \
        -fields {slew cap fanout} -digits 3 -format full_clock_expanded > $path_file
    set path_channel [open $path_file]
    set text [read $path_channel]
    close $path_channel
    if {[string first "data arrival time" $text] < 0} {
        error "$::script: $name: $path_file holds no path"
    }
    puts $::channel "# $name"
    puts $::channel $text
    set setup ""
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $text -> setup
    return [list $arrival [expr {$setup eq "" ? "" : -$setup}]]
}

# rst_n through the masked level's clear to the first stage
set level_register [one cells {u_cfg_bus.irq_level$*}]
set level_q [one pins "[get_full_name $level_register]/Q"]
lassign [measure rst_n_to_first_stage [get_ports rst_n] $first_d $level_q] arrival setup
if {$setup eq "" || ![string is double $setup]} {
    error "$script: rst_n_to_first_stage: the report gives no library setup time"
}
set bound [expr {$pclk_period - $setup}]
result [expr {$arrival < $bound}] rst_n_to_first_stage [format \
    "%.3f ns from rst_n through the clear of u_cfg_bus.irq_level to the first stage's D, bound %.3f ns (pclk %.3f less setup %.3f), %s corner" \
    $arrival $bound $pclk_period $setup $corner]

# presetn through the pin register's clear to the port
set pin_q [one pins "[get_full_name $pin_register]/Q"]
lassign [measure presetn_to_irq [get_ports presetn] [get_ports irq] $pin_q] arrival setup
result [expr {$arrival < $pclk_period}] presetn_to_irq [format \
    "%.3f ns from presetn through the clear of the pin register to irq, bound %.3f ns (one pclk period), %s corner" \
    $arrival $pclk_period $corner]
close $channel

puts "$script: $passes passed, $failures failed; paths in $report"
if {$failures > 0} {
    exit 1
}
