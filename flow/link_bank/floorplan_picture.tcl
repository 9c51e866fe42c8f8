read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $micron}]
set die_height [expr {[$die yMax] / $micron}]

# outlines, regions and pins only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible false

# placed cells
# Cells are far below a pixel at this scale and the viewer skips them, but it draws every
# highlighted instance, so the logic cells are highlighted in one dark colour instead.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isFiller]} {
        gui::highlight_inst [$inst getName] 5
    }
}

# macro names
# Memories are named by their wrapper (u_ring_0 for u_replay.u_ring_0.u_macro), on two lines
# because the memories are narrower than their names.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
    set path [split [$inst getName] .]
    if {[lindex $path end] eq "u_macro"} {
        regexp {^u_([a-z]+)_(.*)$} [lindex $path end-1] -> kind index
        gui::add_label $x $y $kind "bottom center" white 10
        gui::add_label $x $y $index "top center" white 10
    } else {
        gui::add_label $x $y [$inst getName] center white 10
    }
}

# regions
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach boundary [$region getBoundaries] {
        if {[$boundary yMax] - [$boundary yMin] > [$box yMax] - [$box yMin]} {
            set box $boundary
        }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
    if {[$box xMax] - [$box xMin] < 20 * $micron} {
        gui::add_label $x [expr {$die_height + 3}] [$region getName] "bottom center" light_gray 9
    } else {
        gui::add_label $x $y [$region getName] center light_gray 9
    }
}

# port groups
proc port_centre {block pattern} {
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2 / $micron}] \
        [expr {([lindex $ys 0] + [lindex $ys end]) / 2 / $micron}]]
}

set west -14
set east [expr {$die_width + 14}]
set north [expr {$die_height + 6}]
lassign [port_centre $block clk_ln] x clock_y
gui::add_label $west $clock_y clk_ln "right center" white 10
set rx_y [expr {($clock_y + [lindex [port_centre $block rx_clk_0] 1]) / 2}]
gui::add_label $west $rx_y rx_data "bottom right" white 10
gui::add_label $west $rx_y rx_clk "top right" white 10
set tx_y [lindex [port_centre $block tx_*] 1]
gui::add_label $east $tx_y tx_data "bottom left" white 10
gui::add_label $east $tx_y tx_clk "top left" white 10
lassign [port_centre $block scan_in*] x
gui::add_label [expr {$x - 4}] $north "scan_in, scan_clk, scan_mode, rst_*_n" "right center" white 10
lassign [port_centre $block scan_en] x
gui::add_label [expr {$x + 4}] $north scan_en "left center" white 10
lassign [port_centre $block scan_out*] x
gui::add_label [expr {$x + 4}] $north scan_out "left center" white 10

# size
set core [$block getCoreArea]
set inset [expr {([$core xMin] - [$die xMin]) / $micron}]
gui::add_label 0 -4 [format "die %.1f x %.1f um, core inset %.2f um" $die_width $die_height $inset] "top left" light_gray 9

save_image -area [list -50 -14 [expr {$die_width + 50}] [expr {$die_height + 16}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE)
