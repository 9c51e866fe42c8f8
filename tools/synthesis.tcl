set_thread_count $::env(THREADS)

# libraries, slow corner first: it sets the units (ps, fF)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# registers stay as written
# Sign-off pairs the netlist's registers with the RTL's by name, so constant, equal and
# complementary registers are neither joined nor dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design

# instantiated clock gates, also those held open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

file mkdir $::env(REPORT_DIR)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results > $::env(REPORT_DIR)/results.txt
report_estimate -path_count 4 > $::env(REPORT_DIR)/estimate.txt
report_cell_usage > $::env(REPORT_DIR)/cells.txt
report_checks -path_count 20 -group_path_count 10 -format end > $::env(REPORT_DIR)/endpoints.txt
report_checks -group_path_count 3 > $::env(REPORT_DIR)/paths.txt
write_netlist $::env(SYNTH_NETLIST)
