# Supply current density

# Usage: tclsh scripts/current_density.tcl TECH_LEF IR_FOLDER LEVEL [DEF]
# Reads the segment currents that the sign-off's static drop analysis
# writes for each supply net (NET.current.csv, in amperes) and holds each
# to the technology LEF's DC current density limit. A wire segment is
# taken at the narrowest supply wire that the layout's DEF draws on its
# layer, or at the layer's minimum width where the DEF draws none or none
# is given, and a via between two layers as a single cut, so each figure
# bounds the real density from above. Fails on a missing net or DEF, a
# line that does not parse, current on a layer without a limit, or any
# segment over its limit.
lassign $argv tech_lef ir_folder level def
set nets {VDD VSS}

# Read the limits
set channel [open $tech_lef]
set layer ""
set order {}
foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set type($layer) ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\w+)} $line -> kind]} {
        set type($layer) $kind
        if {$kind in {ROUTING CUT}} {
            lappend order $layer
        }
    } elseif {$layer ne "" && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> value] && ![info exists width($layer)]} {
        set width($layer) $value
    } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)} $line -> value]} {
        set density($layer) $value
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $channel

# Read the narrowest supply wire of each layer
set problems {}
if {$def ne ""} {
    if {![file exists $def]} {
        lappend problems "$def is missing"
    } else {
        puts "current_density: reading supply wire widths from $def"
        set channel [open $def]
        set units 0
        set inside 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
                continue
            }
            if {[regexp {^\s*SPECIALNETS\s} $line]} {
                set inside 1
            } elseif {[regexp {^\s*END\s+SPECIALNETS} $line]} {
                break
            } elseif {$inside && [regexp {(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s} $line -> layer drawn] && $drawn > 0} {
                if {![info exists supply_width($layer)] || $drawn < $supply_width($layer)} {
                    set supply_width($layer) $drawn
                }
            }
        }
        close $channel
        if {$units == 0 || ![info exists supply_width]} {
            lappend problems "$def holds no DEF units or no supply wire"
        } else {
            foreach layer [lsort [array names supply_width]] {
                set supply_width($layer) [expr {double($supply_width($layer)) / $units}]
                if {[info exists width($layer)] && $supply_width($layer) > $width($layer)} {
                    puts [format "current_density: %s supply wires are %.3f um or wider" $layer $supply_width($layer)]
                    set width($layer) $supply_width($layer)
                }
            }
        }
    }
}

# Limit in mA of a wire segment on one layer, or of a via between two
proc limit_of {from to} {
    global order type width density
    if {$from eq $to} {
        if {![info exists density($from)] || ![info exists width($from)]} {
            return ""
        }
        return [expr {$density($from) * $width($from)}]
    }
    set lower [lsearch $order $from]
    set upper [lsearch $order $to]
    if {$lower < 0 || $upper < 0 || abs($upper - $lower) != 2} {
        return ""
    }
    set cut [lindex $order [expr {($lower + $upper) / 2}]]
    if {$type($cut) ne "CUT" || ![info exists density($cut)]} {
        return ""
    }
    return $density($cut)
}

set rows {}
foreach net $nets {
    set path $ir_folder/$net.current.csv
    if {![file exists $path]} {
        lappend problems "$path is missing"
        continue
    }
    puts "current_density: reading $path"
    set channel [open $path]
    gets $channel header
    set count 0
    array unset worst
    while {[gets $channel line] >= 0} {
        if {$line eq ""} continue
        set fields [split $line ,]
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
            lappend problems "$net: line [expr {$count + 2}] does not parse: $line"
            break
        }
        lassign $fields from x0 y0 to x1 y1 amperes
        set key [expr {$from eq $to ? $from : "$from-$to"}]
        set current [expr {abs($amperes) * 1000.0}]
        incr count
        if {$current == 0.0} continue
        set limit [limit_of $from $to]
        if {$limit eq ""} {
            lappend problems "$net: $key carries current and has no limit in $tech_lef"
            set limit 0.0
        }
        set ratio [expr {$limit > 0 ? $current / $limit : 1e9}]
        if {![info exists worst($key)] || $ratio > [lindex $worst($key) 0]} {
            set worst($key) [list $ratio $current $limit $x0 $y0]
        }
    }
    close $channel
    if {$count == 0} {
        lappend problems "$net: no segment in $path"
    }
    puts "current_density: $net has $count segments"
    foreach key [lsort [array names worst]] {
        lassign $worst($key) ratio current limit x y
        lappend rows [list $net $key $current $limit $ratio $x $y]
        if {$ratio > 1.0} {
            lappend problems [format "%s: %s carries %.4f mA at (%s, %s), over its limit of %.4f mA" \
                $net $key $current $x $y $limit]
        }
    }
}

# Report the worst segment of each layer and via
puts [format "%-6s %-22s %12s %12s %8s  %s" net layer worst_mA limit_mA share at_um]
foreach row $rows {
    lassign $row net key current limit ratio x y
    puts [format "%-6s %-22s %12.4f %12.4f %7.1f%%  (%s, %s)" $net $key $current $limit [expr {100.0 * $ratio}] $x $y]
}
foreach problem $problems {
    puts "FAIL $level current density: $problem"
}
if {[llength $problems] == 0} {
    puts "PASS $level current density: every supply segment within its limit"
}
exit [expr {[llength $problems] > 0}]
