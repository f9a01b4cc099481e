# Lane views

source flow/common.tcl

set corner $::env(CORNER)
set views $build/views
file mkdir $views

read_db $build/7_place_detail.odb
read_libs $corner
read_constraints
estimate_parasitics -placement

# Timing view of this corner
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Physical view, once
if {$corner eq "slow"} {
    write_abstract_lef $views/$design.lef
    puts "views: wrote $views/$design.lef"
}
