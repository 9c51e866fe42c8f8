proc track_count {block layer low high horizontal} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set count 0
    foreach position [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
        if {$position >= $low && $position < $high} {
            incr count
        }
    }
    return $count
}

# wire of the global routes per area of the floorplan and layer, against the tracks there
proc report_route_areas {guides file} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]

    # areas of the floorplan, found from the blocks
    set lane_east 0
    set ring_west 1e12
    set row_south 0
    set row_north 1e12
    set macro_east 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $::env(DESIGN_PARTITION)} {
            set lane_east [expr {max($lane_east, [$box xMax])}]
        } elseif {[string match u_replay.u_ring_* $name]} {
            set ring_west [expr {min($ring_west, [$box xMin])}]
        } elseif {[string match u_bank_store.u_data_* $name]} {
            set macro_east [expr {max($macro_east, [$box xMax])}]
            if {[$box yMin] + [$box yMax] < [[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]} {
                set row_south [expr {max($row_south, [$box yMax])}]
            } else {
                set row_north [expr {min($row_north, [$box yMin])}]
            }
        }
    }
    set core [$block getCoreArea]
    set areas [dict create \
        spine [list $lane_east [$core yMin] $ring_west [$core yMax]] \
        middle_channel [list $ring_west $row_south $macro_east $row_north] \
        north_row [list $ring_west $row_north $macro_east [$core yMax]] \
        south_row [list $ring_west [$core yMin] $macro_east $row_south] \
        lane_column [list [$core xMin] [$core yMin] $lane_east [$core yMax]]]

    # wire of the global routes per area and layer, against the tracks there
    # A guide runs along its layer's direction; its length inside an area is that layer's
    # demand, and the tracks that cross the area times their length are its supply.
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
            lappend layers [$layer getName]
        }
    }
    set demand {}
    set crossing {}
    set channel [open $guides]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 5} continue
        lassign $line x0 y0 x1 y1 layer
        if {$layer ni $layers} continue
        set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
        dict for {area box} $areas {
            lassign $box ax0 ay0 ax1 ay1
            set dx [expr {min($x1, $ax1) - max($x0, $ax0)}]
            set dy [expr {min($y1, $ay1) - max($y0, $ay0)}]
            if {$dx <= 0 || $dy <= 0} continue
            dict incr demand "$area $layer" [expr {$horizontal ? $dx : $dy}]
        }
        if {$horizontal && $x0 < $ring_west && $x1 > $ring_west} {
            dict incr crossing $layer
        }
    }
    close $channel

    set report [open $file w]
    puts $report "wire of the global routes over the tracks of each area, per layer (blocks not taken off)"
    puts $report [format "%-15s %s" area [join [lmap layer $layers {format %7s $layer}] ""]]
    dict for {area box} $areas {
        lassign $box ax0 ay0 ax1 ay1
        set row [format "%-15s" $area]
        foreach layer $layers {
            set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
            set tracks [expr {$horizontal ? [track_count $block $layer $ay0 $ay1 1] : [track_count $block $layer $ax0 $ax1 0]}]
            set supply [expr {double($tracks) * ($horizontal ? $ax1 - $ax0 : $ay1 - $ay0)}]
            set used [expr {[dict exists $demand "$area $layer"] ? [dict get $demand "$area $layer"] : 0}]
            append row [format "%6.1f%%" [expr {$supply > 0 ? 100.0 * $used / $supply : 0.0}]]
        }
        puts $report $row
    }
    puts $report ""
    puts $report "wires across the spine's east edge (x [format %.1f [expr {double($ring_west) / $micron}]] um), against the tracks along it"
    foreach layer $layers {
        if {[[$tech findLayer $layer] getDirection] ne "HORIZONTAL"} continue
        set tracks [track_count $block $layer [$core yMin] [$core yMax] 1]
        set wires [expr {[dict exists $crossing $layer] ? [dict get $crossing $layer] : 0}]
        puts $report [format "%-4s %6d of %6d tracks, %5.1f%%" $layer $wires $tracks [expr {100.0 * $wires / $tracks}]]
    }
    close $report
}
