source flow/common/setup.tcl
source flow/common/eco.tcl
source flow/link_bank/forward_trim.tcl

set ::clock_tree_built 1
read_stage route
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# timing on the routed wires
read_extraction route
report_timing_as_is eco_before
set before [eco_figures]
set layout [layout_snapshot]
set repairs [repairs_needed $before]

# nets held by scan_mode
# Case analysis leaves the nets that scan_mode holds in functional mode untimed, so their
# slews go unseen here, while sign-off's electrical check judges them: the forwarding gates'
# shared enable reached 525 ps at SS against 320 ps. They are measured and repaired with
# scan_mode free.
unset_case_analysis [get_ports scan_mode]
set held_slews [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_mode]
puts "eco: $held_slews slew violations on nets that scan_mode holds"
if {$held_slews} {
    lappend repairs held
}

# transmit clocks
set transmit [transmit_margins]
lassign [transmit_trim_count $transmit] trim trimmed_margin
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_extraction route
puts [format "eco: transmit clocks, setup margin %s, hold margin %s, delay cell %s ps; %d cells leave %.1f ps" \
    [dict get $transmit setup] [dict get $transmit hold] [dict get $transmit step] $trim $trimmed_margin]
if {$trim} {
    lappend repairs forwarded
}

file delete $::env(REPORT_DIR)/eco_drc.rpt
set after $before
set new_layout $layout
set changes [layout_changes $layout $layout]
if {[llength $repairs]} {
    global_route -start_incremental
    if {"forwarded" in $repairs} {
        add_transmit_delays $trim
    }
    if {"held" in $repairs} {
        unset_case_analysis [get_ports scan_mode]
        repair_design
        set_case_analysis 0 [get_ports scan_mode]
    }
    if {"design" in $repairs} {
        repair_design
    }
    if {"setup" in $repairs} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(ECO_SETUP_OPTIONS)
    }
    if {"hold" in $repairs} {
        if {[info exists ::env(HOLD_DELAY_CELLS)]} {
            unset_dont_use $::env(HOLD_DELAY_CELLS)
        }
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
        if {[info exists ::env(HOLD_DELAY_CELLS)]} {
            set_dont_use $::env(HOLD_DELAY_CELLS)
        }
    }
    puts "eco: [restore_places $layout] unchanged cells put back"
    place_changed_cells $layout

    set new_layout [layout_snapshot]
    set changes [layout_changes $layout $new_layout]
    puts "eco: wires of [destroy_wires [dict get $changes nets]] nets taken off"
    global_route -end_incremental
    if {[llength [dict get $changes nets]]} {
        detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
    }
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_stage eco

if {[llength [dict get $changes nets]]} {
    read_extraction eco
    set after [eco_figures]
}
unset_case_analysis [get_ports scan_mode]
puts "eco: [sta::max_slew_violation_count] slew violations left on nets that scan_mode holds"
set_case_analysis 0 [get_ports scan_mode]
report_timing_as_is eco
write_eco_report $::env(REPORT_DIR)/eco.txt $repairs $before $after $changes $layout $new_layout
