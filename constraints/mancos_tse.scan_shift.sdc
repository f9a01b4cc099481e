# Mancos-TSE top, scan shift mode

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode
# test_mode selects scan_clk at both root muxes and holds the divider gates open.
set_case_analysis 1 [get_ports test_mode]
# Every chain shifts.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival scan_clk]

# Inputs
set shift_inputs [get_ports {
    fill_valid fill_lane* fill_last fill_data* match_ready
    apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* phase_sync scan_in*
}]
set_input_delay {*}$shift_clock -max 16.0 $shift_inputs
set_input_delay {*}$shift_clock -min 0.0 $shift_inputs

# Outputs
set_output_delay {*}$shift_clock -max 16.0 [all_outputs]
set_output_delay {*}$shift_clock -min 0.0 [all_outputs]
