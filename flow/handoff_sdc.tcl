# Hand-off constraints

source flow/common.tcl

set mode $::env(MODE)
set views $build/views
file mkdir $views

read_db $build/final.odb
read_libs slow
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $views/${design}_slow.spef

# Write the constraints as applied
# The port budgets count from a register clock pin near the mean clock
# arrival, which the SDC finds on the routed level, so the written file
# names that pin and reads without the procedures that found it.
write_sdc $views/$design.$mode.sdc
puts "handoff_sdc: wrote $views/$design.$mode.sdc"
