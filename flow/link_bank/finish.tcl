source flow/common/setup.tcl
source flow/link_bank/clock_report.tcl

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

# parasitics
# The kit has one set of extraction rules, so both corners' files hold the same extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss ff} {
    write_spef $::env(BUILD_DIR)/final_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $::env(BUILD_DIR)/final_$corner.spef
}

# timing on extracted wires
report_timing_as_is final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_clock_figures $::env(REPORT_DIR)/final.clocks.txt
