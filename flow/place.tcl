# Global placement

source flow/common.tcl

read_db $build/4_pdn.odb
read_libs slow
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place
set options [list -density $place_density -routability_driven]
if {$timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options

write_db $build/5_place_global.odb
write_def $build/5_place_global.def
puts "place: wrote $build/5_place_global.odb"
