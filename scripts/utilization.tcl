# Utilization of one level

# Usage: LEVEL=tse_lane LAYOUT_DEF=build/tse_lane/7_place_detail.def \
#     openroad -exit -no_splash scripts/utilization.tcl
foreach name {LEVEL LAYOUT_DEF} {
    if {![info exists env($name)] || $env($name) eq ""} {
        error "utilization: $name is not set"
    }
}
set level $env(LEVEL)
set def_file $env(LAYOUT_DEF)
if {![file isfile flow/settings/$level.tcl]} {
    error "utilization: no settings for level $level"
}
source flow/settings/kit.tcl
source flow/settings/$level.tcl
foreach file [concat [list $def_file $tech_lef $cell_lef $sram_lef] $block_lefs] {
    if {![file isfile $file] || ![file readable $file]} {
        error "utilization: $file is missing"
    }
}

# Set the target of each level
# The lane outline is derived for 56% at the final cell area, so the
# finished lane must land within a point of it. The top's outline follows
# from the lanes and has no target.
set targets(tse_lane) {utilization 56.0 tolerance 1.0}
set targets(mancos_tse) {}
array set target $targets($level)

# List the macros of the level
if {[info exists sram_column]} {
    set macro_names [lmap entry $sram_column {lindex $entry 0}]
} else {
    set macro_names [lmap entry $lane_row {lindex $entry 0}]
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $block_lefs {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "utilization: $def_file holds [$block getName], not $design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "utilization: $level from $def_file"

# Sum the areas
# Standard cells count with the clock and repair buffers. Fill and decap
# cells do not, and macros leave the core.
set cell_area 0.0
set cell_count 0
set skipped_area 0.0
set macro_area 0.0
set macros {}
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros [$inst getName]
    } elseif {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        set skipped_area [expr {$skipped_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Check that the layout is whole
if {[llength $unplaced] > 0} {
    error "utilization: [llength $unplaced] instances are not placed \[[lrange $unplaced 0 4]\]"
}
foreach name $macro_names {
    if {[lsearch -regexp $macros "(^|\[./\])${name}(\[./\]|$)"] < 0} {
        error "utilization: no macro named $name among [llength $macros] macros"
    }
}
if {[llength $macros] != [llength $macro_names]} {
    error "utilization: [llength $macros] macros, expected [llength $macro_names] ($macro_names)"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0 || $cell_count == 0} {
    error "utilization: core of $core_area um2 less $macro_area um2 of macros holds $cell_count cells"
}

set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: core %.2f x %.2f um, %d macros of %.0f um2, %.0f um2 left for cells" \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] [llength $macros] $macro_area $free_area]
puts [format "utilization: %d cells of %.0f um2, and %.0f um2 of fill and decap left out" \
    $cell_count $cell_area $skipped_area]

# Compare with the target
if {![info exists target(utilization)]} {
    puts [format "note utilization: %.1f%% of the core less macros, no target at this level" $utilization]
    puts "utilization: 0 passed, 0 failed"
    exit 0
}
set low [expr {$target(utilization) - $target(tolerance)}]
set high [expr {$target(utilization) + $target(tolerance)}]
if {$utilization >= $low && $utilization <= $high} {
    puts [format "PASS utilization: %.1f%% of the core less macros, within the band %.1f to %.1f%%" $utilization $low $high]
    puts "utilization: 1 passed, 0 failed"
} else {
    puts [format "FAIL utilization: %.1f%% of the core less macros, %s the band %.1f to %.1f%%" \
        $utilization [expr {$utilization > $high ? "above" : "below"}] $low $high]
    puts "utilization: 0 passed, 1 failed"
    exit 1
}
