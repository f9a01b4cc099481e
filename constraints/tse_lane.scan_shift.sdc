# Mancos-TSE lane, scan shift mode

# scan_clk
# In shift mode the top sends scan_clk through its root gates to both clock ports.
create_clock -name scan_clk -period 40.0 [get_ports {clk_srch clk_fill}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# test_mode holds the SRAM enables low.
set_case_analysis 1 [get_ports test_mode]
# Every chain shifts.
set_case_analysis 1 [get_ports scan_en]
# The top holds the lane reset inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port groups
set fill_inputs [get_ports fill_in_*]
set fill_outputs [get_ports fill_out_*]
set north_inputs [get_ports {cfg_* match_pop}]
set north_outputs [get_ports {
    fill_credit match_valid match_head match_done match_tag match_ts* match_hits* match_len* match_tlp*
    stat_busy stat_error
}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 $north_outputs
set_load 0.05 [get_ports scan_out*]
set_load 0.015 $fill_outputs

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]

# Fill bus
# As in functional mode, the two fill edges together take more than a period, and the
# negative hold budgets stay because hold between lanes does not depend on the period.
set_input_delay {*}$shift_clock -max 24.0 $fill_inputs
set_input_delay {*}$shift_clock -min -0.15 $fill_inputs
set_output_delay {*}$shift_clock -max 24.0 $fill_outputs
set_output_delay {*}$shift_clock -min -0.15 $fill_outputs

# North edge
set_input_delay {*}$shift_clock -max 16.0 $north_inputs
set_input_delay {*}$shift_clock -min 0.0 $north_inputs
set_output_delay {*}$shift_clock -max 16.0 $north_outputs
set_output_delay {*}$shift_clock -min 0.0 $north_outputs

# Scan ports
set_input_delay {*}$shift_clock -max 20.0 [get_ports scan_in*]
set_input_delay {*}$shift_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift_clock -max 20.0 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0.0 [get_ports scan_out*]
