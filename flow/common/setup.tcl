# slow corner for setup, fast corner for hold
proc read_libraries {} {
    define_corners ss ff
    foreach library $::env(LIB_FILES_SS) {
        read_liberty -corner ss $library
    }
    foreach library $::env(LIB_FILES_FF) {
        read_liberty -corner ff $library
    }
}

proc read_kit {} {
    read_libraries
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(PLATFORM_DIR)/setRC.tcl
    # Signal wires may be estimated by what routed wires of the same kind show (ohm/um and
    # fF/um); the platform's figure is that of the lower layers.
    if {[info exists ::env(SIGNAL_WIRE_RC)]} {
        lassign $::env(SIGNAL_WIRE_RC) resistance capacitance
        set_wire_rc -signal -resistance [expr {$resistance / 1000.0}] -capacitance $capacitance
    }
}

proc read_stage {stage} {
    read_libraries
    read_db $::env(BUILD_DIR)/$stage.odb
    read_constraints
}

proc write_stage {stage} {
    write_db $::env(BUILD_DIR)/$stage.odb
    write_def $::env(BUILD_DIR)/$stage.def
}

# worst paths per clock: setup at the slow corner, hold at the fast one
proc report_stage_timing {stage} {
    set report $::env(REPORT_DIR)/$stage
    file mkdir [file dirname $report]
    estimate_parasitics -placement
    report_checks -path_delay max -corner ss -group_path_count 20 -format summary > $report.paths.txt
    report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout capacitance slew} > $report.detail.txt
    report_tns -digits 1 >> $report.paths.txt
    report_checks -path_delay max -corner ss -group_path_count 1 -format end
    report_checks -path_delay min -corner ff -group_path_count 1 -format end
}

# the same reports on the parasitics as they stand, from global routes or extraction
proc report_timing_as_is {stage} {
    set report $::env(REPORT_DIR)/$stage
    file mkdir [file dirname $report]
    report_checks -path_delay max -corner ss -group_path_count 20 -format summary > $report.paths.txt
    report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout capacitance slew} > $report.detail.txt
    report_tns -digits 1 >> $report.paths.txt
    report_checks -path_delay max -corner ss -group_path_count 1 -format end
    report_checks -path_delay min -corner ff -group_path_count 1 -format end
}

# options of hold repair that a release's settings give (HOLD_REPAIR_OPTIONS), none by default
proc hold_repair_options {} {
    if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
        return $::env(HOLD_REPAIR_OPTIONS)
    }
    return {}
}
