# Scan chain stitching

source flow/common.tcl

read_db $build/5_spares.odb
read_libs slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net back through buffers, inverters and clock gates
# The divided clocks come from gates behind clk_srch's root mux. In shift
# mode the gates are held open, so their flops share clk_srch's root.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|lgcp|slgcp)_} $master]} {
            return [$inst getName]
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin in {A CLK}} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            return [$inst getName]
        }
        set net $input
    }
    return [$net getName]
}

# Name the clock gate nearest a flop on its clock path, or the root
# In shift mode every gate is open, but each gate's branch reaches its
# flops at its own time, so a link between branches needs hold cells.
proc clock_branch {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return root
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(lgcp|slgcp)_} $master]} {
            return [$inst getName]
        }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            return root
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            return root
        }
        set net $input
    }
    return root
}

# Order flops along rows of the layout, every other row right to left
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Group the scan flops by the clock root that reaches them
set domains {}
set total 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $root $inst
    incr total
}
puts "scan stitch: $total flops on [dict size $domains] clock roots"

# Divide the chains among the clock roots by flop count
# Each root gets whole chains, so no chain crosses clocks and none needs
# a lockup latch. Where roots outnumber chains, the smallest share the
# last chain.
set roots [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
}}} [dict keys $domains]]
if {[llength $roots] > $scan_chains} {
    set last [expr {$scan_chains - 1}]
    set rest {}
    foreach root [lrange $roots $last end] {
        lappend rest {*}[dict get $domains $root]
    }
    set merged [join [lrange $roots $last end] ,]
    set domains [dict remove $domains {*}[lrange $roots $last end]]
    dict set domains $merged $rest
    set roots [list {*}[lrange $roots 0 [expr {$last - 1}]] $merged]
}
set shares {}
foreach root $roots {
    dict set shares $root 1
}
for {set given [llength $roots]} {$given < $scan_chains} {incr given} {
    set best [lindex $roots 0]
    foreach root $roots {
        if {[llength [dict get $domains $root]] * [dict get $shares $best] >
            [llength [dict get $domains $best]] * [dict get $shares $root]} {
            set best $root
        }
    }
    dict incr shares $best
}

# Keep each clock gate's flops together along the chains
# The flops of one branch follow each other along their own serpentine,
# largest branch first, so that a chain crosses between branches only a
# few times rather than at every other link.
proc branch_order {flops} {
    set branches {}
    foreach inst $flops {
        dict lappend branches [clock_branch [[$inst findITerm CLK] getNet]] $inst
    }
    set larger [list apply {{branches a b} {
        expr {[llength [dict get $branches $b]] - [llength [dict get $branches $a]]}
    }} $branches]
    set names [lsort -command $larger [dict keys $branches]]
    set ordered {}
    foreach name $names {
        lappend ordered {*}[serpentine [dict get $branches $name] [expr {20 * $::dbu}]]
    }
    puts [format "scan stitch: %d flops on %d clock branches" [llength $flops] [dict size $branches]]
    return $ordered
}

# Cut each root's flops into chains of equal length along the branches
# A chain never ends on a flop that scan_tail_avoid names, such as the
# first stage of a synchronizer.
set chains {}
foreach root $roots {
    set share [dict get $shares $root]
    set ordered [branch_order [dict get $domains $root]]
    set length [expr {int(ceil(double([llength $ordered]) / $share))}]
    for {set i 0} {$i < $share} {incr i} {
        set flops [lrange $ordered [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]
        for {set tail [expr {[llength $flops] - 1}]} {$tail >= 0} {incr tail -1} {
            set avoid 0
            foreach pattern $scan_tail_avoid {
                if {[string match $pattern [[lindex $flops $tail] getName]]} {
                    set avoid 1
                }
            }
            if {!$avoid} {
                break
            }
        }
        if {$tail < 0} {
            error "scan stitch: every flop of a chain on $root is one that may not end it"
        }
        set flops [list {*}[lreplace $flops $tail $tail] [lindex $flops $tail]]
        lappend chains [list $root $flops]
    }
}

# Net on a port bit, made if the port has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: the design has no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$bterm getNet]
}

# Stitch
# The scan output port leaves the constant that synthesis gave it and
# takes the last flop of its chain. The tie cell goes with it.
set report [open $build/6_scan_chains.rpt w]
set index $scan_first_chain
foreach chain $chains {
    lassign $chain root flops
    set previous [port_net "$scan_in_port\[$index\]"]
    foreach inst $flops {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set out_port [$block findBTerm "$scan_out_port\[$index\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $out_port connect $previous

    puts $report [format "chain %d root %s length %d first %s last %s" \
        $index $root [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts [format "scan stitch: chain %d on %s, %d flops" $index $root [llength $flops]]
    incr index
}
close $report
if {$index - $scan_first_chain != $scan_chains} {
    error "scan stitch: made [expr {$index - $scan_first_chain}] chains, not $scan_chains"
}

write_db $build/6_scan_stitch.odb
write_def $build/6_scan_stitch.def
puts "scan stitch: wrote $build/6_scan_stitch.odb"
