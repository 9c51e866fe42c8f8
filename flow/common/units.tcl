# cells and area per unit
# A flat netlist names only registers and macros after their unit (u_scheduler.*). Every
# other cell is given the unit of the nearest named cell or macro that it drives, and cells
# that drive only ports take the unit of the cell that drives them. Blocks count apart.
proc unit_of_name {name} {
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return $unit
    }
    return ""
}

proc cell_units {block} {
    set units {}
    set queue {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict set units $name taps
        } elseif {[string match BLOCK* [$master getType]] && [unit_of_name $name] eq ""} {
            dict set units $name "block [$master getName]"
        } elseif {[set unit [unit_of_name $name]] ne ""} {
            dict set units $name $unit
            lappend queue $inst
        }
    }

    # backwards from named cells, nearest first
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set unit [dict get $units [$inst getName]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    if {[dict exists $units [$source getName]]} continue
                    dict set units [$source getName] $unit
                    lappend next $source
                }
            }
        }
        set queue $next
    }

    # forwards, for cells that lead only to ports
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[dict exists $units [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                foreach driver [$net getITerms] {
                    set source [[$driver getInst] getName]
                    if {[$driver isOutputSignal] && [dict exists $units $source]} {
                        dict set units [$inst getName] [dict get $units $source]
                        set changed 1
                        break
                    }
                }
                if {[dict exists $units [$inst getName]]} break
            }
        }
    }
    return $units
}

# table of cells, registers and area per unit, written to a file and returned
proc report_units {block file} {
    set micron [$block getDbUnitsPerMicron]
    set units [cell_units $block]
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set unit [expr {[dict exists $units [$inst getName]] ? [dict get $units [$inst getName]] : "ports"}]
        if {[string match BLOCK* [$master getType]]} {
            set unit "block [$master getName]"
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        set register [regexp {^(DFF|SDF)} [$master getName]]
        foreach {key value} [list cells 1 registers $register area $area] {
            dict set counts $unit $key [expr {[dict exists $counts $unit $key] ? [dict get $counts $unit $key] + $value : $value}]
        }
    }
    set channel [open $file w]
    puts $channel [format "%-28s %8s %9s %10s" unit cells registers "area um2"]
    set total_cells 0
    set total_area 0.0
    foreach unit [lsort [dict keys $counts]] {
        puts $channel [format "%-28s %8d %9d %10.1f" $unit [dict get $counts $unit cells] [dict get $counts $unit registers] [dict get $counts $unit area]]
        if {![string match block* $unit]} {
            incr total_cells [dict get $counts $unit cells]
            set total_area [expr {$total_area + [dict get $counts $unit area]}]
        }
    }
    puts $channel [format "%-28s %8d %9s %10.1f" "top cells" $total_cells "" $total_area]
    close $channel
    return $counts
}

# where each unit's cells stand: centre, and the box that holds the middle 80% of them
proc report_unit_spread {block file} {
    set micron [$block getDbUnitsPerMicron]
    set units [cell_units $block]
    set places {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [string match BLOCK* [[$inst getMaster] getType]]} continue
        set name [$inst getName]
        set unit [expr {[dict exists $units $name] ? [dict get $units $name] : "ports"}]
        if {$unit eq "taps"} continue
        set box [$inst getBBox]
        dict lappend places $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
    set channel [open $file w]
    puts $channel [format "%-16s %7s %17s %35s" unit cells "centre x, y" "middle 80%: x0, y0 to x1, y1"]
    foreach unit [lsort [dict keys $places]] {
        set points [dict get $places $unit]
        set count [llength $points]
        set xs [lsort -real [lmap point $points {lindex $point 0}]]
        set ys [lsort -real [lmap point $points {lindex $point 1}]]
        set low [expr {int(0.1 * $count)}]
        set high [expr {max($low, int(0.9 * $count) - 1)}]
        set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
        set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
        puts $channel [format "%-16s %7d %8.1f, %6.1f %8.1f, %6.1f to %6.1f, %6.1f" $unit $count $mean_x $mean_y \
            [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
    }
    close $channel
}
