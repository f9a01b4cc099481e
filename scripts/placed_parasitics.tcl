# Estimated parasitics of a placed level

# Usage: LEVEL=tse_lane LAYOUT_DEF=build/tse_lane/7_place_detail.def \
#     SPEF=build/tse_lane/7_place_detail.spef openroad -exit -no_splash scripts/placed_parasitics.tcl
foreach name {LEVEL LAYOUT_DEF SPEF} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "placed_parasitics: $name is not set"
    }
}
set level $env(LEVEL)
if {![file isfile flow/settings/$level.tcl]} {
    error "placed_parasitics: no settings for level $level"
}
source flow/settings/kit.tcl
source flow/settings/$level.tcl
foreach file [concat [list $env(LAYOUT_DEF) $tech_lef $cell_lef $sram_lef $rc_script] $block_lefs] {
    if {![file isfile $file]} {
        error "placed_parasitics: $file is missing"
    }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $block_lefs {
    read_lef $lef
}
foreach {corner lib} [list slow $cell_lib(slow) slow $sram_lib(slow) {*}$block_libs] {
    if {$corner eq "slow"} {
        read_liberty $lib
    }
}
read_def $env(LAYOUT_DEF)

# Estimate the wires from the placement
source $rc_script
file mkdir [file dirname $env(SPEF)]
estimate_parasitics -placement -spef_file $env(SPEF)
if {![file isfile $env(SPEF)]} {
    error "placed_parasitics: no parasitics written to $env(SPEF)"
}
puts "placed_parasitics: wrote $env(SPEF) for $level"
