# Interrupt ECO on the routed top

source flow/common.tcl
source flow/stages.tcl

read_db $::env(ECO_START)
read_corner_libs
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Find objects
proc register {base} {
    set found {}
    set length [string length $base]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[string range $name 0 [expr {$length - 1}]] eq $base && [string index $name $length] eq "\$"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $base"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Walk up through buffers to the net's source
proc source_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [pin_net $driver A]
    }
    return $net
}

# Record the change
set new_cells {}
set new_nets {}
set touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    touch $net
    return $net
}

proc new_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: could not make $name ($master)"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::new_cells $inst
    return $inst
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Take off the fill
# The fill cells leave the gaps that new and repair cells need, and the
# metal fill would stand in the way of the new wires. Both are placed
# again at the end.
# The rows are full, so this places nothing, but the repair after routing
# closes its gaps with these masters, as in release 1.1's routing stage.
filler_placement [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
set fill_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} {
        odb::dbInst_destroy $inst
        incr fill_cells
    }
}
set fill_shapes 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fill_shapes
}
puts "eco: took off $fill_cells fill cells and $fill_shapes fill shapes"

source $rc_script
global_route -start_incremental
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells $inst 1
}

# Existing nets that the interrupt reads
set done       [register u_cfg_bus.done]
set ready      [register u_cfg_bus.search_ready]
set ack        [register u_cfg_bus.ack]
set req_seen   [register u_cfg_bus.u_sync_req.stage2]
set req_write  [pin_net [register u_apb_regs.req_write] Q]
for {set bit 0} {$bit < 10} {incr bit} {
    set addr($bit) [pin_net [register "u_apb_regs.req_addr\\\[$bit\\\]"] Q]
}
for {set bit 0} {$bit < 5} {incr bit} {
    set wdata($bit) [pin_net [register "u_apb_regs.req_wdata\\\[$bit\\\]"] Q]
}
set cause(0) $done
for {set lane 0} {$lane < 4} {incr lane} {
    set cause([expr {$lane + 1}]) [register "u_cfg_bus.lane_error_q\\\[$lane\\\]"]
}
for {set bit 0} {$bit < 5} {incr bit} {
    set rdata($bit) [register "u_cfg_bus.rdata\\\[$bit\\\]"]
}
set err [register u_cfg_bus.err]
set pready [register u_apb_regs.apb_pready]

# Interrupt pin
# It stands in the gap between two APB pins nearest to the pclk leaf that
# takes the pin's registers, on the layer of its neighbours.
proc clock_sinks {net} {
    set flops 0
    foreach iterm [sinks_of $net] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr flops
        } else {
            return -1
        }
    }
    return $flops
}

set apb_pins {}
foreach bterm [$block getBTerms] {
    if {[string match apb_* [$bterm getName]]} {
        set bpin [lindex [$bterm getBPins] 0]
        lappend apb_pins [list [[$bpin getBBox] xMin] $bpin]
    }
}
set apb_pins [lsort -integer -index 0 $apb_pins]
set apb_left [lindex $apb_pins 0 0]
set apb_right [lindex $apb_pins end 0]

set pclk_root [source_of [pin_net $pready CLK]]
set pclk_leaf NULL
set best 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks [clock_sinks $net]
    set driver [driver_of $net]
    if {$sinks < 1 || $sinks > $cts_cluster_size - 3 || $driver eq "NULL"} {
        continue
    }
    lassign [centre $driver] x y
    if {$x < $apb_left || $x > $apb_right || [source_of $net] ne $pclk_root} {
        continue
    }
    set room [expr {$cts_cluster_size - $sinks}]
    if {$room > $best} {
        set best $room
        set pclk_leaf $net
    }
}
if {$pclk_leaf eq "NULL"} {
    error "eco: no pclk leaf with room for three flops inside the APB pin span"
}
set pclk_spot [centre [driver_of $pclk_leaf]]
puts "eco: pclk flops on [$pclk_leaf getName], [clock_sinks $pclk_leaf] sinks"

set gap NULL
for {set index 1} {$index < [llength $apb_pins]} {incr index} {
    set left [lindex $apb_pins [expr {$index - 1}] 1]
    set right [lindex $apb_pins $index 1]
    set middle [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
    if {$gap eq "NULL" || abs($middle - [lindex $pclk_spot 0]) < abs([lindex $gap 0] - [lindex $pclk_spot 0])} {
        set gap [list $middle $left $right]
    }
}
lassign $gap middle left right
set neighbour [expr {[[$left getBBox] xMax] - [[$left getBBox] xMin]}]
set pin_layer [[lindex [$left getBoxes] 0] getTechLayer]
set pitch [expr {round(0.48 * $dbu)}]
set pin_x [expr {round(double($middle) / $pitch) * $pitch}]
set pin_box [$left getBBox]
set irq_net [odb::dbNet_create $block irq]
lappend new_nets $irq_net
set irq_port [odb::dbBTerm_create $irq_net irq]
$irq_port setIoType OUTPUT
$irq_port setSigType SIGNAL
set irq_pin [odb::dbBPin_create $irq_port]
odb::dbBox_create $irq_pin $pin_layer [expr {$pin_x - $neighbour / 2}] [$pin_box yMin] \
    [expr {$pin_x + $neighbour / 2}] [$pin_box yMax]
$irq_pin setPlacementStatus [$left getPlacementStatus]
touch $irq_net
puts [format "eco: pin irq at x %.2f um on %s, between %s and %s" [expr {double($pin_x) / $dbu}] \
    [$pin_layer getName] [[$left getBTerm] getName] [[$right getBTerm] getName]]

# Access decode
set srch_rst [pin_net $done RESET_B]
set apb_rst [pin_net $pready RESET_B]
set n_high [new_net eco_irq_net_addr_high]
set n_mid [new_net eco_irq_net_addr_mid]
set n_word [new_net eco_irq_net_addr_word]
set n_base [new_net eco_irq_net_addr_base]
set n_status_word [new_net eco_irq_net_status_word]
set n_enable_word [new_net eco_irq_net_enable_word]
set n_ready [new_net eco_irq_net_ready]
set n_access [new_net eco_irq_net_access]
set n_base_access [new_net eco_irq_net_base_access]
set n_status_access [new_net eco_irq_net_status_access]
set n_enable_access [new_net eco_irq_net_enable_access]
set n_status_write [new_net eco_irq_net_status_write]
set n_enable_write [new_net eco_irq_net_enable_write]
set n_any_access [new_net eco_irq_net_any_access]
new_cell eco_irq_addr_high sg13g2_nor4_1 [list A $addr(9) B $addr(8) C $addr(7) D $addr(6)]
new_cell eco_irq_addr_mid sg13g2_nor2_1 [list A $addr(5) B $addr(4)]
new_cell eco_irq_addr_word sg13g2_nor2b_1 [list A $addr(2) B_N $addr(3) Y $n_word]
new_cell eco_irq_addr_base sg13g2_and3_1 [list A $n_high B $n_mid C $n_word X $n_base]
[[lindex $new_cells 0] findITerm Y] connect $n_high
[[lindex $new_cells 1] findITerm Y] connect $n_mid
new_cell eco_irq_status_word sg13g2_nor2b_1 [list A $addr(1) B_N $addr(0) Y $n_status_word]
new_cell eco_irq_enable_word sg13g2_nor2b_1 [list A $addr(0) B_N $addr(1) Y $n_enable_word]
new_cell eco_irq_ready sg13g2_nor2b_1 [list A [pin_net $ack Q] B_N [pin_net $ready Q] Y $n_ready]
new_cell eco_irq_access sg13g2_and2_1 [list A $n_ready B [pin_net $req_seen Q] X $n_access]
new_cell eco_irq_base_access sg13g2_and2_1 [list A $n_base B $n_access X $n_base_access]
new_cell eco_irq_status_access sg13g2_and2_1 [list A $n_base_access B $n_status_word X $n_status_access]
new_cell eco_irq_enable_access sg13g2_and2_1 [list A $n_base_access B $n_enable_word X $n_enable_access]
new_cell eco_irq_status_write sg13g2_and2_1 [list A $n_status_access B $req_write X $n_status_write]
new_cell eco_irq_enable_write sg13g2_and2_1 [list A $n_enable_access B $req_write X $n_enable_write]
new_cell eco_irq_any_access sg13g2_or2_1 [list A $n_status_access B $n_enable_access X $n_any_access]

# Interrupt registers
# A cause is a step of a STATUS register from 0 to 1 against its copy
# from the edge before, and wins over a clearing write at the same edge.
set flop_master [lindex $scan_twin [expr {[lsearch -exact $scan_twin sg13g2_dfrbpq_1] + 1}]]
set srch_flops {}
set copy_name(0) {u_cfg_bus.done_seen}
for {set lane 0} {$lane < 4} {incr lane} {
    set copy_name([expr {$lane + 1}]) "u_cfg_bus.lane_error_seen\\\[$lane\\\]"
}
for {set bit 0} {$bit < 5} {incr bit} {
    set status_q($bit) [new_net "u_cfg_bus.irq_status\\\[$bit\\\]"]
    set enable_q($bit) [new_net "u_cfg_bus.irq_enable\\\[$bit\\\]"]
    set n_set [new_net eco_irq_net_set_$bit]
    set n_clear [new_net eco_irq_net_clear_$bit]
    set n_keep [new_net eco_irq_net_keep_$bit]
    set n_status_next [new_net eco_irq_net_status_next_$bit]
    set n_enable_next [new_net eco_irq_net_enable_next_$bit]
    set source [pin_net $cause($bit) Q]
    set copy_q [new_net $copy_name($bit)]
    lappend srch_flops [new_cell "$copy_name($bit)\$_DFF_PP0_" $flop_master \
        [list D $source RESET_B $srch_rst Q $copy_q]]
    new_cell eco_irq_set_$bit sg13g2_nor2b_1 [list A $copy_q B_N $source Y $n_set]
    new_cell eco_irq_clear_$bit sg13g2_and2_1 [list A $n_status_write B $wdata($bit) X $n_clear]
    new_cell eco_irq_keep_$bit sg13g2_nor2b_1 [list A $n_clear B_N $status_q($bit) Y $n_keep]
    new_cell eco_irq_status_next_$bit sg13g2_or2_1 [list A $n_keep B $n_set X $n_status_next]
    new_cell eco_irq_enable_next_$bit sg13g2_mux2_1 [list A0 $enable_q($bit) A1 $wdata($bit) S $n_enable_write X $n_enable_next]
    lappend srch_flops [new_cell "u_cfg_bus.irq_status\\\[$bit\\\]\$_DFF_PP0_" $flop_master \
        [list D $n_status_next RESET_B $srch_rst Q $status_q($bit)]]
    lappend srch_flops [new_cell "u_cfg_bus.irq_enable\\\[$bit\\\]\$_DFFE_PP0P_" $flop_master \
        [list D $n_enable_next RESET_B $srch_rst Q $enable_q($bit)]]
}

# Masked level
set n_pair01 [new_net eco_irq_net_pair01]
set n_pair23 [new_net eco_irq_net_pair23]
set n_pair4 [new_net eco_irq_net_pair4]
set n_level_next [new_net eco_irq_net_level_next]
set level_q [new_net u_cfg_bus.irq_level]
new_cell eco_irq_pair01 sg13g2_a22oi_1 [list A1 $status_q(0) A2 $enable_q(0) B1 $status_q(1) B2 $enable_q(1) Y $n_pair01]
new_cell eco_irq_pair23 sg13g2_a22oi_1 [list A1 $status_q(2) A2 $enable_q(2) B1 $status_q(3) B2 $enable_q(3) Y $n_pair23]
new_cell eco_irq_pair4 sg13g2_nand2_1 [list A $status_q(4) B $enable_q(4) Y $n_pair4]
new_cell eco_irq_level_next sg13g2_nand3_1 [list A $n_pair01 B $n_pair23 C $n_pair4 Y $n_level_next]
lappend srch_flops [new_cell {u_cfg_bus.irq_level$_DFF_PP0_} $flop_master \
    [list D $n_level_next RESET_B $srch_rst Q $level_q]]

# Read data and error response
# The two words' values are ORed into bits 4 to 0 while an access is
# taken, and the error response is masked for them. Every other word
# keeps its old next state.
for {set bit 0} {$bit < 5} {incr bit} {
    set old_next [pin_net $rdata($bit) D]
    set n_word_value [new_net eco_irq_net_rdata_word_$bit]
    set n_rdata_next [new_net eco_irq_net_rdata_next_$bit]
    new_cell eco_irq_rdata_word_$bit sg13g2_a22oi_1 [list A1 $n_status_access A2 $status_q($bit) \
        B1 $n_enable_access B2 $enable_q($bit) Y $n_word_value]
    new_cell eco_irq_rdata_next_$bit sg13g2_nand2b_1 [list A_N $old_next B $n_word_value Y $n_rdata_next]
    move_pin $rdata($bit) D $n_rdata_next
}
set old_next [pin_net $err D]
set n_err_next [new_net eco_irq_net_err_next]
new_cell eco_irq_err_next sg13g2_nor2b_1 [list A $n_any_access B_N $old_next Y $n_err_next]
move_pin $err D $n_err_next

# Synchronizer and pin register
set stage1_q [new_net u_apb_regs.u_sync_irq.stage1]
set stage2_q [new_net u_apb_regs.u_sync_irq.stage2]
set pin_q [new_net u_apb_regs.irq]
set pclk_flops {}
lappend pclk_flops [new_cell {u_apb_regs.u_sync_irq.stage1$_DFF_PP0_} $flop_master \
    [list D $level_q RESET_B $apb_rst Q $stage1_q CLK $pclk_leaf]]
lappend pclk_flops [new_cell {u_apb_regs.u_sync_irq.stage2$_DFF_PP0_} $flop_master \
    [list D $stage1_q RESET_B $apb_rst Q $stage2_q CLK $pclk_leaf]]
lappend pclk_flops [new_cell {u_apb_regs.irq$_DFF_PP0_} $flop_master \
    [list D $stage2_q RESET_B $apb_rst Q $pin_q CLK $pclk_leaf]]
set output_buffer [new_cell output_irq sg13g2_buf_1 [list A $pin_q X $irq_net]]
puts "eco: [llength $new_cells] cells and [llength $new_nets] nets added"

# Place the new cells
# Each cell goes to the centre of the cells on its nets, repeated so that
# cells joined only to new cells follow them. The pclk flops stay by
# their leaf and the output buffer by the pin.
set fixed [dict create]
foreach inst $new_cells {
    dict set fixed $inst 0
}
set seed [centre $done]
foreach inst $new_cells {
    $inst setLocation {*}$seed
}
foreach inst $pclk_flops {
    $inst setLocation {*}$pclk_spot
    dict set fixed $inst 1
}
$output_buffer setLocation $pin_x [expr {[$pin_box yMin] - 4 * $dbu}]
dict set fixed $output_buffer 1
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        if {[dict get $fixed $inst]} {
            continue
        }
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [[$other getInst] getLocation] x y
                    incr xs $x
                    incr ys $y
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
        }
    }
}

# Clock the new flops
# The leaves near the configuration bus are full, so the clk_srch flops
# get leaf buffers of their own, one for each eight flops, on the parent
# nets with room nearest to them. A leaf buffer takes the size that most
# leaves on its parent have.
set srch_root [source_of [pin_net $done CLK]]
set parents {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [source_of $net] ne $srch_root} {
        continue
    }
    set sinks [sinks_of $net]
    if {[llength $sinks] == 0 || [llength $sinks] >= $cts_cluster_size} {
        continue
    }
    set sizes {}
    set leaves 1
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [clock_sinks [$output getNet]] <= 0} {
            set leaves 0
            break
        }
        lappend sizes [[$inst getMaster] getName]
    }
    if {$leaves} {
        lappend parents $net $sizes
    }
}

proc mean_location {insts} {
    set xs 0
    set ys 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr xs $x
        incr ys $y
    }
    return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

set groups [expr {int(ceil([llength $srch_flops] / double($cts_cluster_size)))}]
set ordered [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $srch_flops]
set per_group [expr {int(ceil([llength $ordered] / double($groups)))}]
set used {}
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set spot [mean_location $members]
    set chosen NULL
    foreach {net sizes} $parents {
        if {$net in $used} {
            continue
        }
        set gap [distance $spot [centre [driver_of $net]]]
        if {$chosen eq "NULL" || $gap < $chosen_gap} {
            set chosen $net
            set chosen_gap $gap
            set chosen_sizes $sizes
        }
    }
    if {$chosen eq "NULL"} {
        error "eco: no clk_srch parent net with room for a leaf buffer"
    }
    lappend used $chosen
    set counts [dict create]
    foreach size $chosen_sizes {
        dict incr counts $size
    }
    set size [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set leaf [new_net eco_irq_net_clknet_$group]
    $leaf setSigType CLOCK
    set buffer [new_cell eco_irq_clkbuf_$group $size [list A $chosen X $leaf]]
    $buffer setLocation {*}$spot
    dict set fixed $buffer 1
    foreach flop $members {
        [$flop findITerm CLK] connect $leaf
    }
    puts [format "eco: leaf buffer %s (%s) on %s for %d flops" [$buffer getName] $size [$chosen getName] [llength $members]]
}

# Join the scan chains
# The new flops go into the chain of their clock just ahead of the chain's
# flop nearest to them, and take the nearest scan enable nets with room.
proc scan_root {inst} {
    source_of [pin_net $inst CLK]
}

proc join_chain {flops} {
    set root [scan_root [lindex $flops 0]]
    set spot [mean_location $flops]
    set after NULL
    foreach inst [$::block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || $inst in $::new_cells} {
            continue
        }
        set data [[$inst findITerm SCD] getNet]
        if {$data eq "NULL" || [driver_of $data] eq "NULL" || [scan_root $inst] ne $root} {
            continue
        }
        set gap [distance $spot [centre $inst]]
        if {$after eq "NULL" || $gap < $after_gap} {
            set after $inst
            set after_gap $gap
        }
    }
    set previous [pin_net $after SCD]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        touch $previous
        set previous [pin_net $inst Q]
    }
    move_pin $after SCD $previous
    puts "eco: [llength $flops] flops join the chain ahead of [$after getName]"
    return $after
}

set scan_nets {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
        dict set scan_nets [[$enable getNet] getName] [$enable getNet]
    }
}
foreach inst [concat $srch_flops $pclk_flops] {
    set spot [centre $inst]
    set chosen NULL
    dict for {name net} $scan_nets {
        if {[llength [sinks_of $net]] >= $scan_en_fanout} {
            continue
        }
        set gap [distance $spot [centre [driver_of $net]]]
        if {$chosen eq "NULL" || $gap < $chosen_gap} {
            set chosen $net
            set chosen_gap $gap
        }
    }
    [$inst findITerm SCE] connect $chosen
    touch $chosen
}
set srch_next [join_chain $srch_flops]
set pclk_next [join_chain $pclk_flops]

# Hold every other cell and net
# The repairs then work only where the change reaches: new cells, the
# drivers of touched nets and the touched nets themselves. Clock nets
# stay as the tree built them.
set_mode func
read_tree_constraints
read_repair_modes
proc hold_the_rest {} {
    set free [dict create]
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells $inst]} {
            dict set free $inst 1
        }
    }
    dict for {name net} $::touched {
        if {[$net getSigType] eq "SIGNAL" && [set driver [driver_of $net]] ne "NULL"} {
            dict set free $driver 1
        }
    }
    set cells 0
    set nets 0
    foreach inst [$::block getInsts] {
        $inst setDoNotTouch [expr {![dict exists $free $inst]}]
        incr cells [expr {![dict exists $free $inst]}]
    }
    foreach net [$::block getNets] {
        set held [expr {![dict exists $::touched [$net getName]] || [$net getSigType] eq "CLOCK"}]
        $net setDoNotTouch $held
        incr nets $held
    }
    puts "eco: $cells cells and $nets nets held"
}

proc release_holds {} {
    foreach inst [$::block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$::block getNets] {
        $net setDoNotTouch 0
    }
}

# Repair fanout, slew and load on the touched nets
# Nets that gained loads can pass the kit's fanout limit of 8.
hold_the_rest
estimate_parasitics -placement
repair_design -cap_margin $design_margin -slew_margin $design_margin
foreach inst [$block getInsts] {
    if {![dict exists $start_cells $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                touch [$iterm getNet]
            }
        }
    }
}

release_holds

# Make room for the new cells
# The rows are full of decap cells. Each new cell takes the free stretch
# of row nearest to its target, where only decap cells stand, and those
# decap cells go, with repair_room um more on each side for the repair's
# buffers. Wider cells choose first.
set repair_room 4.0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [[[lindex [$block getRows] 0] getBBox] yMin]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_base [expr {min($row_base, [$box yMin])}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {([$box yMin] - $row_base) / $row_height}] \
        [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells $inst]} {
        continue
    }
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $row_base) / $row_height}]
    set last [expr {([$box yMax] - 1 - $row_base) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend row_cells $index [list [$box xMin] [$box xMax] $inst]
    }
}

set removed_decaps {}
proc make_room {inst} {
    lassign [$inst getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
    set home [expr {($target_y - $::row_base) / $::row_height}]
    set best {}
    for {set index [expr {$home - 6}]} {$index <= $home + 6} {incr index} {
        if {![dict exists $::rows $index]} {
            continue
        }
        set blocked {}
        if {[dict exists $::row_cells $index]} {
            foreach entry [dict get $::row_cells $index] {
                lassign $entry x1 x2 other
                if {[[$other getMaster] getName] ni $::decap_cells} {
                    lappend blocked [list $x1 $x2]
                }
            }
        }
        foreach segment [dict get $::rows $index] {
            lassign $segment y x_low x_high orient site
            set free_from $x_low
            foreach span [concat [lsort -integer -index 0 $blocked] [list [list $x_high $x_high]]] {
                lassign $span x1 x2
                set x1 [expr {min($x1, $x_high)}]
                set low [expr {$x_low + int(ceil(double($free_from - $x_low) / $site)) * $site}]
                set high [expr {$x1 - $width}]
                if {$high >= $low} {
                    set x [expr {$x_low + round(double($target_x - $width / 2 - $x_low) / $site) * $site}]
                    set x [expr {min(max($x, $low), $x_low + (($high - $x_low) / $site) * $site)}]
                    set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
                    if {[llength $best] == 0 || $cost < [lindex $best 0]} {
                        set best [list $cost $index $x $y $orient]
                    }
                }
                set free_from [expr {max($free_from, $x2)}]
            }
        }
    }
    if {[llength $best] == 0} {
        error "eco: no room in the rows near [$inst getName]"
    }
    lassign $best cost index x y orient
    set halo [expr {round($::repair_room * $::dbu)}]
    set kept {}
    if {![dict exists $::row_cells $index]} {
        dict set ::row_cells $index {}
    }
    foreach entry [dict get $::row_cells $index] {
        lassign $entry x1 x2 other
        if {$x1 < $x + $width + $halo && $x2 > $x - $halo && [[$other getMaster] getName] in $::decap_cells} {
            lappend ::removed_decaps [$other getName]
            odb::dbInst_destroy $other
        } else {
            lappend kept $entry
        }
    }
    lappend kept [list $x [expr {$x + $width}] $inst]
    dict set ::row_cells $index $kept
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set placing {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells $inst]} {
        lappend placing [list [[$inst getMaster] getWidth] $inst]
    }
}
foreach entry [lsort -integer -decreasing -index 0 $placing] {
    make_room [lindex $entry 1]
}
puts "eco: [llength $removed_decaps] decap cells made room for [llength $placing] cells"

# Legalize the new cells alone
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells $inst]} {
        dict set statuses $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
global_connect
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement -verbose
foreach inst [$block getInsts] {
    if {[dict exists $start_cells $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts [format "eco: %-44s %-18s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Route the touched nets again
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets to route"
set drc_report $build/eco_drc.rpt
detailed_route -output_drc $drc_report

# Repair timing after routing
# Rounds of setup, hold and limit repair on extracted wires, timed with
# switching neighbours as the top's repair after routing times them, in
# both modes at the slow and fast corners. Each round places the new
# cells alone and routes the nets that they touch.
proc worst {kind} {
    set scenes $::repair_corners
    foreach mode $::repair_modes {
        foreach corner $::repair_corners {
            lappend scenes ${corner}_$mode
        }
    }
    set worst 1e9
    foreach scene $scenes {
        set worst [expr {min($worst, [worst_slack $kind -scene $scene])}]
    }
    return $worst
}

tool_hook coupled_timing
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/eco_round.spef
    read_spef $build/eco_round.spef
    set setup [worst -max]
    set hold [worst -min]
    puts [format "eco: round %d starts at setup %.3f ns, hold %.3f ns" $round $setup $hold]
    if {$setup >= 0 && $hold >= $coupled_hold_margin} {
        break
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before $inst 1
    }
    hold_the_rest
    global_route -start_incremental
    repair_design -cap_margin $design_margin -slew_margin $design_margin
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $coupled_hold_margin
    release_holds
    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            dict set statuses $inst PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $before $inst]} {
            incr added
        }
        if {![dict exists $start_cells $inst]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    touch $net
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report
    puts "eco: round $round added $added cells"
}
check_placement -verbose

# Fill the rows and the metal layers again
place_decaps_clear_of_metal1 $decap_wire_space
filler_placement $filler_cells
global_connect
check_placement -verbose
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/eco.spef
read_spef $build/eco.spef
set fill_obstructions [spare_critical_wires $fill_guard $fill_spare $fill_spare_adjacent]
write_fill_rules $build/fill_rules.json
set die [$block getDieArea]
density_fill -rules $build/fill_rules.json \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach obstruction $fill_obstructions {
    odb::dbObstruction_destroy $obstruction
}
puts "eco: [llength [$block getFills]] fill shapes"

# Check the wires
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $build/eco_antennas.rpt]
puts "eco: $violations rule violations, $antennas antenna violations"

# Write the layout, the netlist and the chains
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $filler_cells $decap_cells] $build/final.v
write_layout_list $build/final_layouts.txt
puts "eco: wrote $build/final.def and $build/final.v"

# Follow a chain through the buffers, delay cells and inverter pairs that
# the repairs put on it
proc next_in_chain {inst} {
    set nets [list [list [pin_net $inst Q] 0]]
    for {set depth 0} {$depth < 10 && [llength $nets]} {incr depth} {
        set further {}
        foreach entry $nets {
            lassign $entry net inverted
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
                    return $load
                }
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend further [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
                    }
                }
            }
        }
        set nets $further
    }
    return NULL
}

set channel [open $::env(ECO_START_CHAINS)]
set chains [read $channel]
close $channel
set report [open $build/6_scan_chains.rpt w]
foreach line [split [string trim $chains] \n] {
    regexp {^chain (\d+) root (\S+) length (\d+) first (\S+) last (\S+)} $line -> index root length first last
    set inst [$block findInst $first]
    set count 0
    while {$inst ne "NULL"} {
        incr count
        if {[$inst getName] eq $last} {
            break
        }
        set inst [next_in_chain $inst]
    }
    puts $report [format "chain %d root %s length %d first %s last %s" $index $root $count $first $last]
    puts [format "eco: chain %d, %d flops (was %d)" $index $count $length]
}
close $report

# Time on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef $build/final.spef
report_corner_timing eco
report_corner_clocks eco
report_design_area
