# Repair buffers on paths with far more setup slack than any later step needs
#
# Timing-driven global placement buffers nets at its passes on rough placements, and the
# setup repairs after the tree and on the global routes buffer nets for slack and area
# together, also on paths that met. On release 1.2's layouts most of these buffers stood on
# paths with over 600 ps of setup slack at SS. Where the flow gives UNBUFFER_SLACK (ps), the
# repairs' buffers (OpenROAD names them rebuffer and load_slew) on paths with at least that
# much slack come out again, and repair_design buffers only the nets that then break a slew or
# load limit. Inverters, dont_touch cells, and the buffers of the clock trees, the ports and
# the flow's own scripts, which have names of their own, stay.
# $estimate: the estimate_parasitics option of the step, -placement or -global_routing
proc remove_slack_buffers {stage {estimate -placement}} {
    if {![info exists ::env(UNBUFFER_SLACK)]} {
        return
    }
    estimate_parasitics $estimate
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^(rebuffer|load_slew)[0-9]+$} $name] || [$inst isDoNotTouch]
            || ![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        set slack [get_property [get_pins $name/Y] slack_max]
        if {$slack ne "" && $slack >= $::env(UNBUFFER_SLACK)} {
            lappend names $name
        }
    }
    puts "$stage: [llength $names] repair buffers on paths with $::env(UNBUFFER_SLACK) ps of setup slack or more come out"
    # remove_buffers without names would strip every buffer
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    estimate_parasitics $estimate
    repair_design
}
