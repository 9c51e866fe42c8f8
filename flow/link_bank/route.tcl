source flow/common/setup.tcl
source flow/link_bank/clock_report.tcl
source flow/link_bank/route_areas.tcl
source flow/link_bank/unbuffer.tcl

set ::clock_tree_built 1
read_stage shift_hold
set_propagated_clock [all_clocks]

# Signals and clocks stay on M2 to M7; M8 and M9 carry only the grid.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# global route
set guides $::env(REPORT_DIR)/route.guides
global_route -guide_file $guides -congestion_report_file $::env(REPORT_DIR)/route.overflow.rpt -verbose
report_route_areas $guides $::env(REPORT_DIR)/route.congestion.txt
estimate_parasitics -global_routing
report_timing_as_is groute

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# as after the tree (flow/link_bank/unbuffer.tcl)
remove_slack_buffers route -global_routing
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    set_dont_use $::env(HOLD_DELAY_CELLS)
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_as_is groute_repaired

# antennas
# The kit's LEF states no antenna rules, so the check must find nothing to repair.
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

# detailed route
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

write_stage route
report_design_area
report_clock_figures $::env(REPORT_DIR)/route.clocks.txt
