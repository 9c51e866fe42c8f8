source flow/common/setup.tcl

set ::clock_tree_built 1
read_stage eco
set_propagated_clock [all_clocks]

# fill
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_stage final
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(BUILD_DIR)/final.v

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_timing_as_is final
report_clock_latency -corner ss
report_clock_latency -corner ff
report_clock_skew -corner ss
report_clock_skew -hold -corner ff
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
