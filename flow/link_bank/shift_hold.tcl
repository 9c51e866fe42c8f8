source flow/common/setup.tcl

set ::clock_tree_built 1
read_stage cts
set_propagated_clock [all_clocks]
report_stage_timing shift_hold_before

# The trees and everything on the functional paths stay; only hold buffers come in.
set before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    set_dont_use $::env(HOLD_DELAY_CELLS)
}

# Functional repair in later steps sees only the functional clocks, and took the shift-mode
# hold cells on the transmit words back out: a delay cell on tx_data_2[59] came out of
# routing as a BUFx3, 17.8 ps short of shift hold at FF. With a keep set, they stay.
if {[info exists ::env(SHIFT_HOLD_KEEP)]} {
    set known [dict create {*}[concat {*}[lmap name $before {list $name 1}]]]
    set added [lmap inst [[ord::get_db_block] getInsts] {expr {[dict exists $known [$inst getName]] ? [continue] : [$inst getName]}}]
    if {[llength $added]} {
        set_dont_touch $added
    }
    puts "shift hold: [llength $added] cells kept"
}
detailed_placement
check_placement -verbose

report_stage_timing shift_hold
write_stage shift_hold
