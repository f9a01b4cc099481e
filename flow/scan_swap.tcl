# Scan flop swap

source flow/common.tcl

read_db $build/2_floorplan.odb
read_libs slow
set db [ord::get_db]
set block [ord::get_db_block]

# Find or make the net of the scan enable port
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
    error "scan swap: the design has no port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# Swap every flop for its scan twin
# The scan data pin takes the flop's own output until the chains are
# stitched after global placement, so no shift path exists before that.
array set twin_of $scan_twin
set flops {}
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists twin_of($master)]} {
        lappend flops $inst
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
              && ![string match sg13g2_sdf* $master]
              && ![string match *lgcp* $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
foreach inst $flops {
    set name [$inst getName]
    set group [$inst getGroup]
    set twin [$db findMaster $twin_of([[$inst getMaster] getName])]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $enable_net
    [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]
}
if {[llength $left] > 0} {
    error "scan swap: no scan twin for [llength $left] registers: [lrange $left 0 9]"
}
puts "scan swap: [llength $flops] flops now scan flops on $scan_enable"

write_db $build/3_scan_swap.odb
write_def $build/3_scan_swap.def
puts "scan swap: wrote $build/3_scan_swap.odb"
