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

# macros, lanes and clock wires only
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false

# clock nets by tree
# Each tree is followed from its root net through buffers, inverters, clock gates and the
# root multiplexers, and stops at flops, latches, memories and lanes. The forwarded clocks
# branch off clk_ln at their own gates, so any net of rx_clk_* or tx_clk_* starts a tree of
# its own. scan_clk is followed last, so it stops at the multiplexers, whose outputs belong
# to the functional trees already.
set trees {
    clk_ln    {1 yellow}
    clk_fr    {2 cyan}
    clk_q     {3 magenta}
    forwarded {4 red}
    scan_clk  {0 green}
}
set roots [list \
    clk_ln [[$block findBTerm clk_ln] getNet] \
    clk_fr [[[$block findInst u_clock_reset.u_buffer_fr.u_cell] findITerm Y] getNet] \
    clk_q [[[$block findInst u_clock_reset.u_buffer_q.u_cell] findITerm Y] getNet] \
    scan_clk [[$block findBTerm scan_clk] getNet]]

set tree_of [dict create]
foreach {tree root} $roots {
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set name [$net getName]
        if {[dict exists $tree_of $name]} {
            continue
        }
        set net_tree $tree
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(rx|tx)_clk_} [[$iterm getInst] getName]]} {
                set net_tree forwarded
            }
        }
        if {[regexp {^(rx|tx)_clk_} $name]} {
            set net_tree forwarded
        }
        dict set tree_of $name $net_tree
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(DFF|DHL|DLL|SDF|ASYNC)} [$master getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}

set count [dict create]
dict for {name tree} $tree_of {
    gui::highlight_net $name [lindex [dict get $trees $tree] 0]
    dict incr count $tree
}
dict for {tree nets} $count {
    puts "$tree: $nets nets"
}

# macro names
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
        gui::add_label $x $y $kind "bottom center" light_gray 9
        gui::add_label $x $y $index "top center" light_gray 9
    } else {
        gui::add_label $x $y [$inst getName] center light_gray 9
    }
}

# legend
set x 0
dict for {tree style} $trees {
    lassign $style group colour
    gui::add_label $x -4 "$tree ([dict get $count $tree] nets)" "top left" $colour 10
    set x [expr {$x + 90}]
}

save_image -area [list -10 -14 [expr {$die_width + 10}] [expr {$die_height + 6}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE)
