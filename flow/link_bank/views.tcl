# hand-off views of the routed top
# Each Liberty view is written in a session with only its own corner loaded, because with
# several corners every view takes the slow clock-to-output.
set view $::env(VIEW)

if {$view eq "lef"} {
    read_db $::env(BUILD_DIR)/final.odb
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
    exit
}

set corner $::env(VIEW_CORNER)
foreach library $::env(LIB_FILES_[string toupper $corner]) {
    read_liberty $library
}
read_db $::env(BUILD_DIR)/final.odb

# The constraints have no set_driving_cell, which the model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics of the final database
read_spef $::env(VIEW_SPEF)

report_clock_latency
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $::env(VIEW_FILE)
