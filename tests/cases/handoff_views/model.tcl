foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_verilog $::env(MODEL_NETLIST)
link_design forwarded

read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name forwarded_ss -cell_name forwarded $::env(MODEL_FILE)
