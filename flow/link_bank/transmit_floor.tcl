# The transmit words timed against the clk_ln pin, as the specification's port budget once
# read: the retiming registers get the shortest clock that the placed layout allows, a
# trunk of repeaters straight from the pin buffer to the east strip and a tree over them
# alone, with no balance against the rest of clk_ln. Their arrival and the transmit slack
# that follows are the floor under any tree that is also balanced.
source flow/common/setup.tcl
source flow/link_bank/clock_report.tcl

read_libraries
read_db $::env(BUILD_DIR)/place.odb
read_lef $::env(CLOCK_CELL_LEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# constraints of the earlier reading
create_clock -name clk_ln -period 1000 [get_ports clk_ln]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_clock_uncertainty -setup 30 [get_clocks clk_ln]
set_clock_uncertainty -hold 10 [get_clocks clk_ln]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_ln]
set_load 4 [all_outputs]
set_output_delay -clock clk_ln -max 450 [get_ports tx_data_*]
set_output_delay -clock clk_ln -min 0 [get_ports tx_data_*]

# trunk
set core [$block getCoreArea]
set pin [[$block findBTerm clk_ln] getBBox]
set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $micron}]
set x0 [expr {[$core xMin] / double($micron) + 1.0}]
set x1 [expr {[$core xMax] / double($micron) - 8.0}]
set source [get_nets -of_objects [get_pins clk_ln_input*/Y]]
set steps [expr {int(ceil(($x1 - $x0) / $::env(CLOCK_TRUNK_STEP)))}]
set net [odb::dbNet_create $block floor_trunk_0]
set first [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] floor_trunk_0]
[$first findITerm A] connect [$block findNet [get_full_name $source]]
[$first findITerm Y] connect $net
place_inst -name floor_trunk_0 -location [list $x0 $y] -status PLACED
for {set step 1} {$step <= $steps} {incr step} {
    set next [odb::dbNet_create $block floor_trunk_$step]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] floor_trunk_$step]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $next
    place_inst -name floor_trunk_$step -location [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] $y] -status PLACED
    set net $next
}

# the retiming registers on the trunk's end
set registers 0
foreach inst [$block getInsts] {
    if {![string match {u_tx_retime.*} [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    $clock disconnect
    $clock connect $net
    incr registers
}
puts "transmit floor: $steps repeaters over [format %.1f [expr {$x1 - $x0}]] um, $registers retiming registers"

set_wire_rc -clock -layer M5
unset_dont_use [get_lib_cells [concat $::env(CLOCK_BUFFERS) $::env(CLOCK_ROOT_BUFFER)]]
clock_tree_synthesis -clk_nets [$net getName] -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# nominal arrivals at the registers
set report [open $::env(FLOOR_REPORT) w]
puts $report "transmit floor: retiming registers on a trunk of their own from the clk_ln pin buffer, placed layout, wires estimated"
foreach corner {ss ff} {
    set earliest 1e9
    set latest -1e9
    foreach inst [get_cells u_tx_retime.*] {
        set arrival [edge_arrival [get_full_name $inst]/CLK clk_ln $corner]
        if {![llength $arrival]} continue
        set earliest [expr {min($earliest, [lindex $arrival 0])}]
        set latest [expr {max($latest, [lindex $arrival 1])}]
    }
    puts $report [format "arrival at the retiming registers, %s, no derates: %.1f to %.1f ps" $corner $earliest $latest]
}

# slack with the derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set path [lindex [find_timing_paths -path_delay max -corner ss -to [get_ports tx_data_*]] 0]
puts $report [format "worst transmit setup slack against the clk_ln pin, ss, 5%% derates, data paths as placed: %.1f ps" [get_property $path slack]]

# The data paths are not yet repaired at placement, so the bound leaves them out: the slack
# with a register whose clock-to-output and port path took no time at all.
set latest_clock -1e9
foreach inst [get_cells u_tx_retime.*] {
    set pin [get_pins [get_full_name $inst]/CLK]
    set latest_clock [expr {max($latest_clock, [get_property $pin arrival_max_rise])}]
}
puts $report [format "latest clock at the retiming registers, ss, 5%% derates: %.1f ps; slack with no clock-to-output or port delay: %.1f ps" \
    $latest_clock [expr {1000 - 30 - 450 - $latest_clock}]]
close $report
report_checks -path_delay max -corner ss -to [get_ports tx_data_*] -fields {fanout capacitance slew} -format full_clock_expanded
