source flow/common/setup.tcl
source flow/link_bank/route_areas.tcl

read_stage place

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

set guides $::env(REPORT_DIR)/congestion.guides
global_route -verbose -allow_congestion -guide_file $guides -congestion_report_file $::env(REPORT_DIR)/congestion.overflow.rpt

# slack on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 -format summary > $::env(REPORT_DIR)/congestion.paths.txt
report_tns -digits 1 >> $::env(REPORT_DIR)/congestion.paths.txt
report_checks -path_delay max -corner ss -group_path_count 1 -format end

report_route_areas $guides $::env(REPORT_DIR)/congestion.txt
