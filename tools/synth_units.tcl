# Synthesis with the units kept apart

# Keep the units as modules of the netlist
# The synthesis script flattens the design when it links it, so the
# hierarchy is set just before that. Constants still pass into a kept
# module, but no other logic crosses its ports, which costs a few percent
# of cells against the flat netlist.
rename link_design link_flat
proc link_design {args} {
    puts "synth: keeping the modules $::env(SYNTH_UNITS)"
    set_keep_hierarchy {*}$::env(SYNTH_UNITS)
    link_flat {*}$args
}
source tools/synth.tcl

# Report cells by module
report_cell_usage > $out_dir/units.rpt
