read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]

# macros, lanes and the start layout's cells dimmed
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Layers/*" visible false

# new cells, their nets and the release registers they join
# The ECO's gates and nets carry the eco_fault and net_fault prefixes, and its registers the
# names of the patched RTL.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_fault_* $name] || [string match {u_decoder.cfg_fault_inject*} $name]} {
        gui::highlight_inst $name 1
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [string match net_fault_* [$net getName]]} {
                gui::highlight_net [$net getName] 2
            }
        }
    }
}
foreach name [list {u_response.place_frame\[88\]$_DFF_P_} {u_decoder.cfg_refresh_stall\[0\]$_DFFE_PP_} {u_decoder.cfg_refresh_stall\[4\]$_DFFE_PP_}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name"
    }
    gui::highlight_inst [$inst getName] 3
}
if {![llength $xs]} {
    error "picture: the layout holds no cell of the ECO"
}

set micron [expr {double([$block getDbUnitsPerMicron])}]
set left [expr {[tcl::mathfunc::min {*}$xs] / $micron - 25}]
set right [expr {[tcl::mathfunc::max {*}$xs] / $micron + 25}]
set bottom [expr {[tcl::mathfunc::min {*}$ys] / $micron - 15}]
set top [expr {[tcl::mathfunc::max {*}$ys] / $micron + 15}]
gui::add_label $left [expr {$top - 2}] "release 1.1: cells and nets of the ECO highlighted, release 1.0 cells grey" "top left" white 10
save_image -area [list $left $bottom $right $top] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
