# Utilization on broken layouts

# Usage: tclsh scripts/utilization_test.tcl GOOD_DEF WORK_FOLDER
# The good layout is the lane's. LAYOUT_COMMAND gives the command line of
# the layout tool, openroad by default.
if {[llength $argv] != 2} {
    error "usage: tclsh scripts/utilization_test.tcl GOOD_DEF WORK_FOLDER"
}
lassign $argv good_def work
file mkdir $work
if {[info exists env(LAYOUT_COMMAND)]} {
    set command $env(LAYOUT_COMMAND)
} else {
    set command "openroad -threads 4 -no_splash -exit"
}
set passes 0
set failures 0

# Write a broken copy of the lane
proc break_layout {name damage} {
    set script $::work/$name.tcl
    set channel [open $script w]
    puts $channel [string map [list @GOOD@ $::good_def @BAD@ $::work/$name.def @DAMAGE@ $damage] {
source flow/settings/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def @GOOD@
set block [ord::get_db_block]
@DAMAGE@
write_def @BAD@
}]
    close $channel
    puts "utilization_test: writing $::work/$name.def"
    exec {*}$::command $script >@ stdout 2>@ stderr
    return $::work/$name.def
}

# Run the utilization, which must fail with a given message
proc must_fail {name def_file pattern} {
    puts "utilization_test: utilization of the $name lane"
    set failed [catch {
        exec env LEVEL=tse_lane LAYOUT_DEF=$def_file {*}$::command scripts/utilization.tcl 2>@1
    } output]
    foreach line [split $output "\n"] {
        if {[regexp {^(utilization|PASS|FAIL|Error)} $line]} {
            puts "  $line"
        }
    }
    if {$failed && [string first $pattern $output] >= 0} {
        puts "PASS broken $name: the utilization fails with \"$pattern\""
        incr ::passes
    } else {
        puts "FAIL broken $name: the utilization [expr {$failed ? "fails without" : "passes, so misses"}] \"$pattern\""
        incr ::failures
    }
}

# Measure a missing layout
must_fail missing $work/no_such.def "is missing"

# Measure a lane without one SRAM
set def_file [break_layout lost_sram {
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts "broke: removed [$inst getName]"
        odb::dbInst_destroy $inst
        break
    }
}
}]
must_fail lost_sram $def_file "no macro named"

# Measure a crowded lane
# Another 3,000 scan flops fill about 15 points more.
set def_file [break_layout crowded {
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set core [$block getCoreArea]
for {set index 0} {$index < 3000} {incr index} {
    set inst [odb::dbInst_create $block $master extra_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "broke: added 3000 [$master getName] cells"
}]
must_fail crowded $def_file "above the band"

puts "utilization_test: $passes passed, $failures failed"
exit [expr {$failures > 0}]
