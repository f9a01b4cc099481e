# Mancos-TSE lane, functional mode

# clk_srch
create_clock -name clk_srch -period 8.333 [get_ports clk_srch]
set_clock_uncertainty -setup 0.25 [get_clocks clk_srch]
set_clock_uncertainty -hold 0.05 [get_clocks clk_srch]

# clk_fill
# The top's fill gate passes every second clk_srch pulse, so clk_fill rises with clk_srch
# and stays high for half a clk_srch period.
create_clock -name clk_fill -period 16.666 -waveform {0 4.1665} [get_ports clk_fill]
set_clock_uncertainty -setup 0.5 [get_clocks clk_fill]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fill]

# Mode
# The SRAMs take their enables from the lane logic outside test mode.
set_case_analysis 0 [get_ports test_mode]
# The chains hold still outside shift mode.
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port groups
set fill_inputs [get_ports fill_in_*]
set fill_outputs [get_ports fill_out_*]
set word_inputs [get_ports {cfg_* match_pop}]
set word_outputs [get_ports {
    match_valid match_head match_done match_tag match_ts* match_hits* match_len* match_tlp*
    stat_busy stat_error
}]

# Drivers and loads
# Outputs on the north edge drive a wire into the top's strip up to its first buffer.
# The fill bus drives only the channel to the next lane.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [get_ports {fill_credit scan_out*}]
set_load 0.05 $word_outputs
set_load 0.015 $fill_outputs

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set fill_clock [at_mean_arrival clk_fill]
set srch_clock [at_mean_arrival clk_srch]

# Fill bus
# The budgets of the two fill edges add up to more than the clk_fill period, so that one
# lane's output meets the next lane's input across the channel. The negative hold budgets
# cover the clock skew between neighbouring lanes.
set_input_delay {*}$fill_clock -max 10.0 $fill_inputs
set_input_delay {*}$fill_clock -min -0.15 $fill_inputs
set_output_delay {*}$fill_clock -max 10.0 $fill_outputs
set_output_delay {*}$fill_clock -min -0.15 $fill_outputs

# Fill credit
set_output_delay {*}$fill_clock -max 8.333 [get_ports fill_credit]
set_output_delay {*}$fill_clock -min 0.0 [get_ports fill_credit]

# Configuration and lane word
set_input_delay {*}$srch_clock -max 5.0 $word_inputs
set_input_delay {*}$srch_clock -min 0.0 $word_inputs
set_output_delay {*}$srch_clock -max 5.0 $word_outputs
set_output_delay {*}$srch_clock -min 0.0 $word_outputs

# Reset
# The top releases rst_n from a clk_srch register, so it is timed like data.
set_input_delay {*}$srch_clock -max 4.167 [get_ports rst_n]
set_input_delay {*}$srch_clock -min 0.0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$srch_clock -max 6.0 [get_ports scan_in*]
set_input_delay {*}$srch_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$srch_clock -max 6.0 [get_ports scan_out*]
set_output_delay {*}$srch_clock -min 0.0 [get_ports scan_out*]
