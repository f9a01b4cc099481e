# Detailed routing

source flow/common.tcl
source flow/stages.tcl

read_db $build/9_route_global.odb
read_corner_libs
set_mode func
read_tree_constraints
read_repair_modes
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Stop on a design that global routing left late
# Detailed routing takes most of the flow's time and repairs little, so
# it starts only when setup is met or nearly so on the global routes.
estimate_parasitics -global_routing
foreach corner $repair_corners {
    set slack [worst_slack -max -scene $corner]
    if {$slack < $route_start_slack} {
        error [format "route detail: setup slack at %s is %.3f ns, below %.3f ns" $corner $slack $route_start_slack]
    }
}
puts "route detail: setup on the global routes is within reach"

# Place decap cells
set block [ord::get_db_block]
# Gaps narrower than a decap cell get the narrowest fill cells, because
# placement must close every gap.
filler_placement [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
set decaps 0
set removed 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $decap_cells [[$inst getMaster] getName]] < 0} {
        continue
    }
    incr decaps
    if {$decaps % $decap_gap_every == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
global_connect
puts "route detail: placed [expr {$decaps - $removed}] decap cells"

# Route
set drc_report $build/10_route_detail_drc.rpt
detailed_route -output_drc $drc_report

# Repair slew and load on extracted wires
# Sign-off extracts more capacitance at the slow corner than these wire
# values give, so drivers within the margin of a limit are sized up or
# buffered, and their nets are routed again.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/10_route_detail.spef
read_spef $build/10_route_detail.spef
global_route -start_incremental
repair_design -cap_margin $design_margin -slew_margin $design_margin
join_regions
detailed_placement
global_route -end_incremental
detailed_route -output_drc $drc_report

# Repair timing on extracted wires
# The repair works on every mode's scenes. It follows the repair of slew
# and load, which otherwise sized drivers on hold paths after the rounds
# had timed them and took 0.11 ns of hold from the lane's SRAM inputs
# (run 31).
tool_hook after_route

# Fill the rows and join the supplies
place_decaps_clear_of_metal1 $decap_wire_space
filler_placement $filler_cells
global_connect
check_placement -verbose
puts "route detail: rows filled"

# Fill the metal layers
# Fill beside a wire adds load that the router's model of switching
# neighbours reads as delay, and fill everywhere cost the lane's decoder
# loop 0.39 ns. The wires of every path within fill_guard of setup
# therefore keep fill fill_spare away, on their own layer and on the
# layers above and below, while the fill is placed.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/10_route_detail.spef
read_spef $build/10_route_detail.spef
set fill_obstructions [spare_critical_wires $fill_guard $fill_spare $fill_spare_adjacent]
write_fill_rules $build/fill_rules.json
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
density_fill -rules $build/fill_rules.json \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach obstruction $fill_obstructions {
    odb::dbObstruction_destroy $obstruction
}
puts "route detail: [llength [$block getFills]] fill shapes"

# Check the wires
# The checker writes one entry for each violation it finds.
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas]
puts "route detail: $violations rule violations, $antennas antenna violations"

write_db $build/10_route_detail.odb
write_def $build/10_route_detail.def
puts "route detail: wrote $build/10_route_detail.odb"

# Time on extracted wires
# Extraction comes after the layout is written, because it drops the
# router's patches from the database.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/10_route_detail.spef
read_spef $build/10_route_detail.spef
report_corner_timing 10_route_detail
report_wns
report_tns
report_worst_slack -min
