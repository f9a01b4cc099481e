# Floorplan check on a broken layout

# Usage: tclsh scripts/check_floorplan_test.tcl LEVEL GOOD_DEF WORK_FOLDER
lassign $argv level good_def work
file mkdir $work
set bad_def $work/broken.def

# Plant the faults
# A copy of the placed layout gets a turned macro, a pin moved to the west
# edge, a die 10 um wider and a scan flop cut from its chain.
set damage [open $work/break.tcl w]
puts $damage [string map [list @LEVEL@ $level @GOOD@ $good_def @BAD@ $bad_def] {
source flow/settings/kit.tcl
source flow/settings/@LEVEL@.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $block_lefs {
    read_lef $lef
}
read_def @GOOD@
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
        puts "broke: turned [$inst getName]"
        break
    }
}

set port [lindex [lsort [lsearch -all -inline -glob [lmap b [$block getBTerms] {$b getName}] [lindex [lindex $pin_groups end] end 0]]] 0]
set die [$block getDieArea]
place_pin -pin_name $port -layer [lindex $side_layers 0] \
    -location [list 0 [expr {[$die yMax] / 2000.0}]] -force_to_die_boundary
puts "broke: moved $port to the west edge"

set box [$block getDieArea]
lassign [list [$box xMin] [$box yMin] [expr {[$box xMax] + 20000}] [$box yMax]] x0 y0 x1 y1
$block setDieArea [odb::new_Rect $x0 $y0 $x1 $y1]
puts "broke: widened the die by 10 um"

foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        puts "broke: cut [$inst getName] from its chain"
        break
    }
}
write_def @BAD@
}]
close $damage
puts "check_floorplan_test: planting faults in $bad_def"
exec openroad -exit -no_splash $work/break.tcl >@ stdout 2>@ stderr

# Run the check, which must fail
set failed [catch {
    exec env LEVEL=$level CHECK_DEF=$bad_def openroad -exit -no_splash scripts/check_floorplan.tcl 2>@ stderr
} output]
puts $output

# Each planted fault must show
set passes 0
set failures 0
foreach {name pattern} {
    exit_status  {}
    die_area     {FAIL outline: die area}
    macros       {FAIL macros:}
    pins         {FAIL pins:}
    scan         {FAIL scan: chain}
} {
    if {$name eq "exit_status"} {
        set ok $failed
    } else {
        set ok [expr {[string first $pattern $output] >= 0}]
    }
    if {$ok} {
        puts "PASS broken $name: the check reports it"
        incr passes
    } else {
        puts "FAIL broken $name: the check missed it"
        incr failures
    }
}
puts "check_floorplan_test: $passes passed, $failures failed"
exit [expr {$failures > 0}]
