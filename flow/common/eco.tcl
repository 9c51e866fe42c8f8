# extraction of the routed layout
# The kit has one set of extraction rules, so both corners read the same file.
proc read_extraction {name} {
    set spef $::env(BUILD_DIR)/$name.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# worst slacks over both corners, and limit violations
proc eco_figures {} {
    dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
        setup_endpoints [sta::endpoint_violation_count max] hold_endpoints [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

# A repair runs only where its check fails, so that a layout that meets every margin and limit
# passes through unchanged.
proc repairs_needed {figures} {
    set repairs {}
    if {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] > 0} {
        lappend repairs design
    }
    if {[dict get $figures setup] < $::env(SETUP_MARGIN)} {
        lappend repairs setup
    }
    if {[dict get $figures hold] < $::env(HOLD_MARGIN)} {
        lappend repairs hold
    }
    return $repairs
}

# every cell with its master and place, and the pins of every signal net
proc layout_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] {$iterm getName}]
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    dict create cells $cells nets $nets
}

# cells added, removed, resized and moved, and the nets whose pins changed or moved
proc layout_changes {before after} {
    set old_cells [dict get $before cells]
    set new_cells [dict get $after cells]
    set changes [dict create added {} removed {} resized {} moved {} nets {}]
    set touched {}
    dict for {name cell} $new_cells {
        if {![dict exists $old_cells $name]} {
            dict lappend changes added $name
            lappend touched $name
        } elseif {[lindex [dict get $old_cells $name] 0] ne [lindex $cell 0]} {
            dict lappend changes resized $name
            lappend touched $name
        } elseif {[dict get $old_cells $name] ne $cell} {
            dict lappend changes moved $name
            lappend touched $name
        }
    }
    dict for {name cell} $old_cells {
        if {![dict exists $new_cells $name]} {
            dict lappend changes removed $name
        }
    }

    set old_nets [dict get $before nets]
    set nets {}
    dict for {name pins} [dict get $after nets] {
        if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
            dict set nets $name 1
        }
    }
    set block [ord::get_db_block]
    foreach name $touched {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    dict set changes nets [dict keys $nets]
    return $changes
}

# Cells that the repairs moved without changing them go back to their places.
proc restore_places {before} {
    set block [ord::get_db_block]
    set count 0
    dict for {name cell} [dict get $before cells] {
        lassign $cell master location orient
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr count
        }
    }
    return $count
}

# Unchanged cells are locked while the placer legalizes, so that only new and resized cells
# move.
proc place_changed_cells {before} {
    set block [ord::get_db_block]
    set locked {}
    dict for {name cell} [dict get $before cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] getName] ne [lindex $cell 0]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc destroy_wires {nets} {
    set block [ord::get_db_block]
    set count 0
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc master_counts {cells snapshot} {
    set masters {}
    foreach name $cells {
        dict incr masters [lindex [dict get $snapshot cells $name] 0]
    }
    join [lmap {master count} [lsort -stride 2 $masters] {string cat "$master $count"}] ", "
}

# violations in a report of the router, none where it was not written
proc router_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

proc write_eco_report {file repairs before after changes old_layout new_layout} {
    set names [dict create design "slew, capacitance and fanout limits" \
        setup "setup to $::env(SETUP_MARGIN) ps" hold "hold to $::env(HOLD_MARGIN) ps" \
        forwarded "transmit clocks centred in their windows" \
        held "slews of the nets that scan_mode holds"]
    if {[llength $repairs]} {
        set lines [list "repairs: [join [lmap repair $repairs {dict get $names $repair}] {, }]"]
    } else {
        set lines [list "repairs: none, every slack within its margin and no limit broken"]
    }
    foreach kind {added resized removed} {
        set cells [dict get $changes $kind]
        set masters [master_counts $cells [expr {$kind eq "removed" ? $old_layout : $new_layout}]]
        lappend lines [format "cells %-8s %6d  %s" $kind [llength $cells] $masters]
    }
    lappend lines [format "unchanged cells moved %d, nets rerouted %d" \
        [llength [dict get $changes moved]] [llength [dict get $changes nets]]]
    lappend lines [format "router violations left %d, after the route %d" \
        [router_violations $::env(REPORT_DIR)/eco_drc.rpt] [router_violations $::env(REPORT_DIR)/route_drc.rpt]]
    lappend lines ""
    lappend lines [format "%-28s %8s %8s" "extracted, both corners" before after]
    foreach {key label} {
        setup "worst setup slack, ps"
        setup_endpoints "setup endpoints below 0"
        hold "worst hold slack, ps"
        hold_endpoints "hold endpoints below 0"
        slew "slew violations"
        capacitance "capacitance violations"
        fanout "fanout violations"
    } {
        set format [expr {[string match *slack* $label] ? "%8.1f" : "%8d"}]
        lappend lines [format "%-28s $format $format" $label [dict get $before $key] [dict get $after $key]]
    }
    set summary [join $lines \n]

    foreach kind {added resized removed} {
        set cells [dict get $changes $kind]
        if {![llength $cells]} continue
        set layout [expr {$kind eq "removed" ? $old_layout : $new_layout}]
        lappend lines "" "$kind:"
        foreach name [lsort -dictionary $cells] {
            set line "  $name [lindex [dict get $layout cells $name] 0]"
            if {$kind eq "resized"} {
                append line " from [lindex [dict get $old_layout cells $name] 0]"
            }
            lappend lines $line
        }
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts $summary
}
