# Finish

source flow/common.tcl
source flow/stages.tcl

read_db $build/10_route_detail.odb
read_corner_libs
read_tree_constraints

# Check antennas once more
set antennas [check_antennas -report_file $build/11_finish_antennas.rpt]
puts "finish: $antennas antenna violations"

# Write the final layout and netlist
# Fill and decap cells hold no logic, so the netlist leaves them out.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $filler_cells $decap_cells] $build/final.v
puts "finish: wrote $build/final.def and $build/final.v"

# List the spare cells for later metal-only changes
source flow/spare_list.tcl
write_spare_list $build/final_spares.rpt
puts "finish: wrote $build/final_spares.rpt"

# List the views that the layout stream reads
write_layout_list $build/final_layouts.txt
puts "finish: wrote $build/final_layouts.txt"

# Time on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef $build/final.spef
report_corner_timing 11_finish
report_corner_clocks 11_finish
report_block_clock_pins 11_finish
report_design_area
