# Power grid

source flow/common.tcl

read_db $build/3_scan_swap.odb
read_libs slow

# Supply nets
# The SRAMs bring VDD!, VDDARRAY! and VSS!, all on the core supplies.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach strap $core_straps {
    lassign $strap layer width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach pair $core_connects {
    add_pdn_connect -grid core -layers $pair
}

# Macro grids
foreach grid $macro_grids {
    lassign $grid cell straps connects
    define_pdn_grid -name $cell -macro -cells $cell -halo $macro_grid_halo -voltage_domains CORE
    foreach strap $straps {
        lassign $strap layer width pitch offset
        add_pdn_stripe -grid $cell -layer $layer -width $width -pitch $pitch -offset $offset
    }
    foreach pair $connects {
        add_pdn_connect -grid $cell -layers $pair
    }
}

pdngen

# Check the supplies
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    error "pdn: $open_pins supply pins are unconnected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "pdn: every supply pin is on VDD or VSS and both grids are whole"

write_db $build/4_pdn.odb
write_def $build/4_pdn.def
puts "pdn: wrote $build/4_pdn.odb"
