# Current density on broken inputs

# Usage: tclsh scripts/current_density_test.tcl TECH_LEF WORK_FOLDER
lassign $argv tech_lef work
file mkdir $work
set passes 0
set failures 0
set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"

# Write one case's current files, a list of rows a net
proc write_case {name nets} {
    set folder $::work/$name
    file delete -force $folder
    file mkdir $folder
    dict for {net rows} $nets {
        set channel [open $folder/$net.current.csv w]
        puts $channel $::header
        foreach row $rows {
            puts $channel $row
        }
        close $channel
    }
    return $folder
}

# Run the check, which must end as expected
proc check {name folder expect pattern {def ""}} {
    puts "current_density_test: $name"
    set failed [catch {
        exec tclsh scripts/current_density.tcl $::tech_lef $folder test {*}$def 2>@1
    } output]
    set outcome [expr {$failed ? "fails" : "passes"}]
    if {$outcome eq $expect && [string first $pattern $output] >= 0} {
        puts "PASS $name: the check $outcome with \"$pattern\""
        incr ::passes
    } else {
        puts $output
        puts "FAIL $name: the check $outcome, expected it to $expect with \"$pattern\""
        incr ::failures
    }
}

# Rows of a small grid: a rail, its via stack and a strap
set good {
    Metal1,10.0,5.0,Metal1,12.0,5.0,4.0e-05
    Metal1,12.0,5.0,Metal2,12.0,5.0,3.0e-05
    Metal5,12.0,5.0,TopMetal1,12.0,5.0,3.0e-05
    TopMetal1,12.0,5.0,TopMetal1,12.0,50.0,1.0e-03
}

check clean [write_case clean [dict create VDD $good VSS $good]] passes "within its limit"

# A rail over 1 mA/um at the 0.16 um minimum width
set hot [linsert $good end Metal1,20.0,5.0,Metal1,22.0,5.0,2.0e-04]
check hot_rail [write_case hot_rail [dict create VDD $hot VSS $good]] fails "Metal1 carries 0.2000 mA"

# The same rail drawn 0.44 um wide in the layout
set channel [open $work/rails.def w]
puts $channel "UNITS DISTANCE MICRONS 1000 ;\nSPECIALNETS 1 ;\n- VDD ( * VDD ) + USE POWER\n  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 5000 ) ( 40000 5000 )\n  NEW Metal2 0 + SHAPE STRIPE ( 12000 5000 ) Via1 ;\nEND SPECIALNETS"
close $channel
set hot [linsert $good end Metal1,20.0,5.0,Metal1,22.0,5.0,2.0e-04]
check wide_rail [write_case wide_rail [dict create VDD $hot VSS $good]] passes "within its limit" $work/rails.def
set hot [linsert $good end Metal1,20.0,5.0,Metal1,22.0,5.0,5.0e-04]
check hot_wide_rail [write_case hot_wide_rail [dict create VDD $hot VSS $good]] fails "over its limit of 0.4400 mA" $work/rails.def

# A layout without supply wires, and none at all
set channel [open $work/empty.def w]
puts $channel "UNITS DISTANCE MICRONS 1000 ;\nSPECIALNETS 0 ;\nEND SPECIALNETS"
close $channel
check no_supply [write_case no_supply [dict create VDD $good VSS $good]] fails "no supply wire" $work/empty.def
check lost_def [write_case lost_def [dict create VDD $good VSS $good]] fails "is missing" $work/none.def

# A via over 0.4 mA a cut
set hot [linsert $good end Metal2,20.0,5.0,Metal3,20.0,5.0,-5.0e-04]
check hot_via [write_case hot_via [dict create VDD $good VSS $hot]] fails "Metal2-Metal3 carries 0.5000 mA"

# Current on GatPoly, which has no limit
set unjudged [linsert $good end GatPoly,20.0,5.0,GatPoly,40.0,5.0,1.0e-06]
check no_limit [write_case no_limit [dict create VDD $unjudged VSS $good]] fails "has no limit"

# One supply missing
check lost_net [write_case lost_net [dict create VDD $good]] fails "VSS.current.csv is missing"

# A line cut short
set cut [linsert $good end Metal1,20.0,5.0,Metal1]
check cut_line [write_case cut_line [dict create VDD $good VSS $cut]] fails "does not parse"

puts "current_density_test: $passes passed, $failures failed"
exit [expr {$failures > 0}]
