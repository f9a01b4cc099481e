# Mancos-TSE top, functional mode

# clk_srch
create_clock -name clk_srch -period 8.333 [get_ports clk_srch]
set_clock_uncertainty -setup 0.25 [get_clocks clk_srch]
set_clock_uncertainty -hold 0.05 [get_clocks clk_srch]

# clk_fill
# The fill gate passes every second clk_srch pulse, so the clock is generated on its output.
create_generated_clock -name clk_fill -source [get_ports clk_srch] -edges {1 2 5} \
    [get_pins u_clkrst.u_gate_fill.u_cell/GCLK]
set_clock_uncertainty -setup 0.5 [get_clocks clk_fill]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fill]

# clk_seq
# The sequence gate passes every fourth clk_srch pulse, so the clock is generated on its output.
create_generated_clock -name clk_seq -source [get_ports clk_srch] -edges {1 2 9} \
    [get_pins u_clkrst.u_gate_seq.u_cell/GCLK]
set_clock_uncertainty -setup 1.0 [get_clocks clk_seq]
set_clock_uncertainty -hold 0.05 [get_clocks clk_seq]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Mode
# Functional clocks at both root muxes, and the divider gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# The chains hold still outside shift mode.
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Fill port
set fill_inputs [get_ports {fill_valid fill_lane* fill_last fill_data*}]
set fill_clock [at_mean_arrival clk_fill]
set_input_delay {*}$fill_clock -max 7.5 $fill_inputs
set_input_delay {*}$fill_clock -min 0.0 $fill_inputs
set_output_delay {*}$fill_clock -max 7.5 [get_ports fill_ready*]
set_output_delay {*}$fill_clock -min 0.0 [get_ports fill_ready*]

# Match port
set match_clock [at_mean_arrival clk_seq]
set_input_delay {*}$match_clock -max 13.3 [get_ports match_ready]
set_input_delay {*}$match_clock -min 0.0 [get_ports match_ready]
set_output_delay {*}$match_clock -max 13.3 [get_ports {match_valid match_data*}]
set_output_delay {*}$match_clock -min 0.0 [get_ports {match_valid match_data*}]

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Phase strobes and scan ports
# The scan ports are timed here too, because a scan flop checks its shift input
# whatever scan_en holds. The last chain runs through the APB registers, so its
# ports are timed on pclk and the others on clk_srch. The ports are found by
# query, so that every chain is timed whatever the chain count.
set pclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set srch_scan_inputs {}
set srch_scan_outputs {}
foreach port [get_ports {scan_in* scan_out*}] {
    set name [get_full_name $port]
    if {$name eq "scan_in\[$pclk_chain\]" || $name eq "scan_out\[$pclk_chain\]"} {
        continue
    }
    if {[string match scan_in* $name]} {
        lappend srch_scan_inputs $port
    } else {
        lappend srch_scan_outputs $port
    }
}
set srch_inputs [concat [get_ports phase_sync] $srch_scan_inputs]
set srch_outputs [concat [get_ports {phase_fill phase_match}] $srch_scan_outputs]
set srch_clock [at_mean_arrival clk_srch]
set_input_delay {*}$srch_clock -max 4.167 $srch_inputs
set_input_delay {*}$srch_clock -min 0.0 $srch_inputs
set_output_delay {*}$srch_clock -max 4.167 $srch_outputs
set_output_delay {*}$srch_clock -min 0.0 $srch_outputs

set pclk_scan_inputs [get_ports "scan_in\[$pclk_chain\]"]
set pclk_scan_outputs [get_ports "scan_out\[$pclk_chain\]"]
set_input_delay {*}$apb_clock -max 10.0 $pclk_scan_inputs
set_input_delay {*}$apb_clock -min 0.0 $pclk_scan_inputs
set_output_delay {*}$apb_clock -max 10.0 $pclk_scan_outputs
set_output_delay {*}$apb_clock -min 0.0 $pclk_scan_outputs

# Resets
# rst_n and presetn assert asynchronously and release through the reset synchronizers,
# so their paths get a bound of one clk_srch period and no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB handshake
# pclk is asynchronous to the search clocks. The request and acknowledge cross through
# synchronizers and the words beside them are held while they are high, so every path
# between the two sides gets a bound of one clk_srch period instead of a timed check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {clk_srch clk_fill clk_seq}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk_srch clk_fill clk_seq}] -to [get_clocks pclk]
# Hold has no meaning between unrelated clocks, and the bounds above stay in force.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_srch clk_fill clk_seq}]
set_false_path -hold -from [get_clocks {clk_srch clk_fill clk_seq}] -to [get_clocks pclk]
