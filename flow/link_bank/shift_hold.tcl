source flow/common/setup.tcl

set ::clock_tree_built 1
read_stage cts
set_propagated_clock [all_clocks]
report_stage_timing shift_hold_before

# The trees and everything on the functional paths stay; only hold buffers come in.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    set_dont_use $::env(HOLD_DELAY_CELLS)
}
detailed_placement
check_placement -verbose

report_stage_timing shift_hold
write_stage shift_hold
