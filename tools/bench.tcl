# Testbench runs in the simulator

# Usage: tclsh tools/bench.tcl designs/NAME.json ?PLUSARGS...?
# Runs every plusargs entry of the design's bench on its RTL, or only the
# entries named, with the kit's models for the cells and SRAMs that the RTL
# instantiates. TSE_RTL_CHECKS turns on the bench's checks that read the
# hierarchy of the RTL.
package require json
set selected [lassign $argv design_file]
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set sources [list -D TSE_RTL_CHECKS {*}[dict get $design files] {*}[dict get $bench files]]
foreach dir [list {*}[dict get $design inc] {*}[dict get $bench inc]] {
    lappend sources -I $dir
}
foreach model [list \
    sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    sg13g2_stdcell/verilog/sg13g2_udp.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v] {
    lappend sources -v $kit/$model
}

# Run each entry, with the period of the first clock last
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set passes 0
set failures 0
set seed 1
foreach plusargs [dict get $bench plusargs] {
    if {[llength $selected] && $plusargs ni $selected} {
        incr seed
        continue
    }
    set status [catch {
        exec poppy sim -nospecify --seed $seed --top [dict get $bench top] {*}$sources \
            {*}$plusargs +period_ns=$period 2>@1
    } output]
    set lines [split [string trim $output] \n]
    if {!$status && [lindex $lines end] eq "BENCH PASS"} {
        puts "PASS bench $plusargs"
        incr passes
    } else {
        # Show the bench's errors ahead of the last lines
        foreach line [lrange $lines 0 end-21] {
            if {[string match {*ERROR*} $line]} {
                puts $line
            }
        }
        puts [join [lrange $lines end-20 end] \n]
        puts "FAIL bench $plusargs"
        incr failures
    }
    foreach line $lines {
        if {[string match FIGURE* $line]} {
            puts "  $line"
        }
    }
    incr seed
}
puts "bench: $passes passed, $failures failed"
exit [expr {$failures > 0}]
