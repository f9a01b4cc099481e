# Gate-level simulation

# Usage: tclsh tools/gatesim.tcl TOP [-D NAME]... FILE... [+PLUSARG]...
# The simulator's output goes to stdout and its exit status is passed on.
if {![info exists env(PDK_ROOT)]} {
    set env(PDK_ROOT) /opt/pdk
}
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set arguments [lassign $argv top]

# Cell and SRAM models of the kit
set models {}
foreach model [list \
    sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    sg13g2_stdcell/verilog/sg13g2_udp.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v] {
    lappend models -v $kit/$model
}

# Run in four states from X, without the models' specify blocks, whose
# delays are all zero anyway. The cells are then zero-delay. This simulator
# settles a clock tree before any flop output moves; Icarus does not, and
# loses scan bits behind clock buffers with the same models.
set command [list poppy sim -nospecify --timescale 1ns/1ps --threads 4 --seed 1 \
    --top $top {*}$models {*}$arguments]
puts "gatesim: [join $command]"
flush stdout
if {[catch {exec {*}$command >@ stdout 2>@ stdout} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
        exit [lindex $code 2]
    }
    puts "gatesim: $message"
    exit 2
}
