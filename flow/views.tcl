# Block views

source flow/common.tcl

set corner $::env(CORNER)
set views $build/views
file mkdir $views

read_db $build/final.odb
read_libs $corner
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Parasitics of the routed layout
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
puts "views: wrote $views/${design}_$corner.spef"

# Timing view of this corner
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Physical view, once
# Every layer that the level uses is blocked over the whole block, so
# that the next level routes only beside it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: wrote $views/$design.lef"
}
