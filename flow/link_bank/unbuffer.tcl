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
    size_weak_drivers $stage
    repair_design
}

# A driver too weak for its net, most often a scan flop or an inverter driving 90 to 120 um of
# wire, gets the next larger size of its own kind that meets the net's slew and load limits,
# before repair_design would put a buffer beside it. A buffer there is a second cell of five
# sites doing what a driver one to six sites wider does. Drivers that no size mends keep their
# own, and repair_design buffers their nets. On the layout of commit 349f098, of the 5,778
# buffers that repair_design put back after placement 1,971 hung straight off a scan flop and
# 1,489 off an inverter; a scan flop of size x1 drove such a net of 90 to 120 um at 270 to
# 370 ps at SS, against the limit of 320 ps, and one of size x2 at 150 to 200 ps.
proc size_weak_drivers {stage} {
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators
    }
    set nets [dict create]
    foreach line [split $report "\n"] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
            error "size_weak_drivers: unread line of the limit report: $line"
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    set block [ord::get_db_block]
    set sized 0
    set kept 0
    foreach name [dict keys $nets] {
        set net [get_nets $name]
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} {
            continue
        }
        set inst [get_cells -of_objects $drivers]
        set master [get_property $inst ref_name]
        if {[[$block findInst [get_full_name $inst]] isDoNotTouch]
            || ![regexp {^(.+x)([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> stem drive suffix]} {
            continue
        }
        set sizes {}
        foreach cell [get_lib_cells -quiet */${stem}*${suffix}] {
            set other [get_name $cell]
            if {[regexp {^(.+x)([0-9]+)(_ASAP7_75t_[A-Z]+)$} $other -> other_stem other_drive other_suffix]
                && $other_stem eq $stem && $other_suffix eq $suffix && $other_drive > $drive
                && ![get_property $cell dont_use]} {
                lappend sizes [list $other_drive $other]
            }
        }
        set mended 0
        foreach size [lsort -integer -index 0 $sizes] {
            replace_cell $inst [lindex $size 1]
            with_output_to_variable check {
                report_check_types -max_slew -max_capacitance -violators -net $net
            }
            if {![string match *VIOLATED* $check]} {
                set mended 1
                break
            }
        }
        if {$mended} {
            incr sized
        } else {
            replace_cell $inst $master
            incr kept
        }
    }
    puts "$stage: [dict size $nets] nets break a slew or load limit; $sized drivers sized up to meet them, $kept kept"
}
