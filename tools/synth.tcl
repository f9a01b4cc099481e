# Synthesis script

# Read the run settings from the environment
set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_OUT)
set sdc_file $env(SYNTH_SDC)
set rtl      $env(SYNTH_RTL)
set includes [expr {[info exists env(SYNTH_INCLUDE)] ? $env(SYNTH_INCLUDE) : {}}]
set boxes    [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : {}}]
set views    [expr {[info exists env(SYNTH_BOX_VIEWS)] ? $env(SYNTH_BOX_VIEWS) : {}}]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)
puts "synth: $top from [llength $rtl] files, constraints $sdc_file"

# Libraries
# The flow platform's copies of the kit's views, which layout and sign-off
# read too. The cells' slow corner comes first because it sets the time
# unit; macros follow.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
foreach view $views {
    if {[file extension $view] eq ".lib"} {
        read_liberty $view
    }
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
foreach view $views {
    if {[file extension $view] eq ".lef"} {
        read_lef $view
    }
}

# Cells kept out of the netlist
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the RTL under its own name and polarity, so
# that sign-off and equivalence can pair them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set read_options [list -top $top]
foreach dir $includes {
    lappend read_options -include $dir
}
foreach box $boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl
link_design $top

# Constraints
# The port budgets use the sign-off command's procedure for the mean clock
# arrival, which the constraints source from its own folder.
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates, the always-enabled one included
foreach pattern [expr {[info exists env(SYNTH_KEEP)] ? $env(SYNTH_KEEP) : {}}] {
    set cells [get_cells -hierarchical $pattern]
    puts "synth: keeping [llength $cells] cells named $pattern"
    set_dont_touch $cells
}

# Build
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

# Write the netlist and the proof hints
write_netlist $out_dir/synth.v
write_hints $out_dir/hints
puts "synth: wrote $out_dir/synth.v"
