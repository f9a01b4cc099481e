# Timing with switching neighbours

# Times a routed level at one corner and mode with the router's model of
# coupled wires, which the sign-off leaves out, and fails on any endpoint
# that misses setup or hold. COUPLING=1 leaves the neighbours out again.
source flow/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
file mkdir [file dirname $report]

read_db $build/final.odb
read_libs $corner
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/views/${design}_$corner.spef
tool_hook coupled_timing
puts "crosstalk: $design, $mode mode, $corner corner, coupling $::env(COUPLING)"

# Count the endpoints that miss
set result PASS
set summary {}
foreach {check group} {setup max hold min} {
    set paths [find_timing_paths -path_delay $group -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [sta::format_time [sta::worst_slack_cmd $group] 3]
    lappend summary "$check WNS $worst ns, [llength $paths] endpoints missing"
    if {[llength $paths] > 0} {
        set result FAIL
    }
}

# Keep the worst paths
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
puts "$result crosstalk $design $mode $corner: [join $summary {; }]"
exit [expr {$result ne "PASS"}]
