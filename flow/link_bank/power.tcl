source flow/common/setup.tcl

read_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's grid
# Rails on M1 and M2 under every row, M5 straps for the top's own cells, then M6 and M7
# straps and a mesh of M8 and M9, whose straps are the block's supply pins. The first M5
# pair falls in the port strip, whose rows the lanes cut off from the rest.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cuts of V6 and V7 stand at least 0.078 um apart and those of V8 0.114 um, or the
# kit's spacing rules and the GDS check fail.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: the top's M6 straps cross their M5 straps
set lane_cells {}
set ram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match BLOCK* [$master getType]]} continue
    if {[$master getName] eq $::env(DESIGN_PARTITION)} {
        lappend lane_cells [$master getName]
    } else {
        lappend ram_cells [$master getName]
    }
}
define_pdn_grid -macro -name lanes -voltage_domains CORE -cells [lsort -unique $lane_cells] -grid_over_boundary
add_pdn_connect -grid lanes -layers {M5 M6}

# memories: the top's M5 straps cross their M4 pins
define_pdn_grid -macro -name memories -voltage_domains CORE -cells [lsort -unique $ram_cells] -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_stage power
