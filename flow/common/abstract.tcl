# views of a hardened block for the level above
# Each Liberty view is written in a session with only its own corner loaded, because with
# several corners every view takes the slow clock-to-output.
set view $::env(ABSTRACT_VIEW)
set corner $::env(ABSTRACT_CORNER)

if {$view eq "liberty"} {
    foreach library $::env(LIB_FILES_[string toupper $corner]) {
        read_liberty $library
    }
}
read_db $::env(BUILD_DIR)/$::env(ABSTRACT_SOURCE).odb

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
    exit
}

# The constraints have no set_driving_cell, which the model would count into every arc.
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# routed wires from extraction, placed ones from the estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) $::env(ABSTRACT_FILE)
