# Spare cell list

# Write every spare cell with its group, place and the net on each pin
# The group's own tie cells are listed too, because a change that uses a
# gate frees the tie pins that it takes over.
proc write_spare_list {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
            continue
        }
        lassign [$inst getLocation] x y
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
        }
        lappend rows [list $group [$inst getName] [[$inst getMaster] getName] \
            [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] \
            [$inst getOrient] [join [lsort -dictionary $pins] " "]]
    }
    if {[llength $rows] == 0} {
        error "spare list: the layout has no spare cells"
    }

    set channel [open $path w]
    set layout "%-5s %-26s %-18s %10s %10s %-6s %s"
    puts $channel [format $layout group instance master x_um y_um orient pins]
    foreach row [lsort -dictionary -index 1 $rows] {
        puts $channel [format $layout {*}$row]
    }
    close $channel
    puts "spare list: [llength $rows] spare cells written to $path"
}
