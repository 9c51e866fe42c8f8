source flow/common/setup.tcl

read_stage power

# M1 holds the cells' pins and rails, so routing starts on M2
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# a buffer at every port but the clocks
buffer_ports -inputs -outputs

global_placement -timing_driven -density $::env(PLACE_DENSITY)
report_stage_timing gpl
check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -verbose
write_stage gpl
write_verilog $::env(BUILD_DIR)/gpl.v
if {$::env(PLACE_STOP) eq "global"} {
    exit
}

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

report_stage_timing place
report_design_area
write_stage place
write_verilog $::env(BUILD_DIR)/place.v
