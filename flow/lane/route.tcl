source flow/common/setup.tcl

set ::clock_tree_built 1
read_stage cts
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

# global route
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_as_is groute

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_as_is groute_repaired

# antennas
# The kit states no antenna rules, so the check must find nothing to repair.
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

# detailed route
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

write_stage route
