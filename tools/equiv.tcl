# Equivalence of a placed netlist with the RTL

# Usage: tclsh tools/equiv.tcl LEVEL RTL INCLUDES NETLIST STAGES CLOCKS RESETS WORK
# RESETS lists each reset input with its active level, as rst_n=0.
lassign $argv level rtl includes netlist stages clocks resets work
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set root [pwd]

# Work in the real folder, with the inputs one folder below: the checker
# refuses paths through links and inputs beside its job.
set work [file normalize $work]
file delete -force $work
file mkdir $work/in
puts "equiv: $level in $work"

# Reference from the RTL without the scan outputs, which only the
# stitched netlist drives
set options [list ref --top $level --remove-port scan_out -o $work/in/ref.v --findings $work/in/ref.findings]
foreach lib $libs {
    lappend options --lib $lib
}
foreach dir $includes {
    lappend options -I $dir
}
exec gatesyn {*}$options {*}$rtl >@ stdout 2>@ stderr
puts "equiv: wrote the reference"

# Netlist copy with the scan outputs made inner wires
set channel [open $netlist]
set text [read $channel]
close $channel
regsub {(module\s+\S+\s*\([^;]*?)\s*scan_out\s*,} $text {\1} text
regsub {(module\s+\S+\s*\([^;]*?),\s*scan_out\s*\)} $text {\1)} text
if {![regsub {\moutput\s+(\[[^\]]*\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text]} {
    error "equiv: $netlist declares no output scan_out"
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel
puts "equiv: wrote the netlist without scan outputs"

# Let an unknown of the RTL match any value only where the reference has one
set channel [open $work/in/ref.findings]
set findings [read $channel]
close $channel
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\M} $findings]} {
    set golden_x dont_care
    puts "equiv: the RTL leaves values unknown, so they may take any value"
}
set reset_map {}
foreach reset $resets {
    lassign [split $reset =] name level_value
    lappend reset_map "$name: $level_value"
}

# Job
# Scan enable is held low, so the scan flops act as plain ones. With
# several clocks the control rule is off, so crossings and glitches are
# left to the sign-off checks.
set clock_list '[join $clocks "', '"]'
set lib_list '[join $libs "', '"]'
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: $level"
puts $job "verilog_design2_top: $level"
puts $job "liberty_files: \[$lib_list\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "reset: {[join $reset_map {, }]}"
puts $job "reset_cycles: 4"
puts $job "coarse_cells: true"
puts $job "clock: \[$clock_list\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['[file normalize $root/$stages]'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 1200"
puts $job "report_json: report.json"
close $job

# Prove
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message]
if {$status} {
    puts "equiv: $level is not proved equal ($message)"
    exit 1
}
puts "equiv: $level placed netlist is equal to its RTL"
