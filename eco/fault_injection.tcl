source flow/common/setup.tcl
source flow/common/eco.tcl
source flow/link_bank/clock_report.tcl

set ::clock_tree_built 1
read_libraries
read_db $::env(START_DB)
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)

set block [ord::get_db_block]
set database [ord::get_db]

# timing of the start layout
read_extraction start
report_timing_as_is start
set before [eco_figures]

# fill of the start layout
# The fillers come out for the placement and go back under their own names, all but those
# on whose sites a new cell stands.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
puts "eco: [llength $fillers] fillers taken out"

set layout [layout_snapshot]
global_route -start_incremental

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the start layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# A register's inverted output, QN, is read directly; the new gates take the inversion.
proc register_qn {name} {
    pin_net [find_cell $name] QN
}

proc make_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc make_cell {master name connections} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# registers of the patched RTL
# The new registers take the names that synthesis of the patched RTL gives them, so that the
# equivalence proof pairs them.
set channel [open $::env(ECO_NETLIST)]
set netlist [read $channel]
close $channel
set register_names {}
foreach {match name bit} [regexp -all -inline {\\(u_decoder\.cfg_fault_inject\[([0-9])\]\$\S+)} $netlist] {
    dict set register_names $bit [string map {[ \\[ ] \\]} $name]
}
if {[dict size $register_names] != 9} {
    error "eco: the patched netlist names [dict size $register_names] of the 9 injection registers"
}

# inputs from the start layout
set reset_active [register_qn {u_clock_reset.rst_fr_sync_n$_DFF_P_}]
set frame_valid_n [register_qn {u_frame_rx.fr_valid$_DFF_P_}]
set config_valid_n [register_qn {u_frame_rx.fr_frame\[23\]$_DFF_P_}]
foreach bit {0 1 2 3 4 5 6 7} {
    set address_n($bit) [register_qn "u_frame_rx.fr_frame\\\[[expr {352 + $bit}]\\\]\$_DFF_P_"]
}
foreach bit {0 1 2 3 4 5 6 7 8} {
    set data_n($bit) [register_qn "u_frame_rx.fr_frame\\\[[expr {360 + $bit}]\\\]\$_DFF_P_"]
}
set place_control_n [register_qn {u_response.place_control$_DFF_P_}]
set group_sequenced_n [register_qn {u_response.group_sequenced$_DFFE_PP_}]
foreach bit {0 1 2 3 4 5 6 7} {
    set group_seq_n($bit) [register_qn "u_response.group_seq\\\[$bit\\\]\$_DFFE_PP_"]
}
set spoiled_register [find_cell {u_response.place_frame\[88\]$_DFF_P_}]

# scan link
# The new registers join the chain between two configuration registers of the decoder on the
# same clock net, so that the chain needs no lockup latch.
set stall_registers {}
foreach inst [$block getInsts] {
    if {[string match {u_decoder.cfg_refresh_stall*} [$inst getName]]} {
        lappend stall_registers [$inst getName]
    }
}
set link_from ""
foreach name [lsort -dictionary $stall_registers] {
    set cell [find_cell $name]
    set scan_in [pin_net $cell SI]
    foreach iterm [$scan_in getITerms] {
        set driver [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "QN" && [string match {u_decoder.cfg_refresh_stall*} [$driver getName]]
                && [pin_net $driver CLK] eq [pin_net $cell CLK]} {
            set link_from $driver
            set link_to $cell
            break
        }
    }
    if {$link_from ne ""} break
}
if {$link_from eq ""} {
    error "eco: no chain link between two configuration registers of the decoder"
}
set clock_net [pin_net $link_to CLK]
set scan_enable [pin_net $link_to SE]
set scan_from [pin_net $link_to SI]
puts "eco: new registers join the chain between [$link_from getName] and [$link_to getName]"

# register write
# The packet's address must be 8'h12 (bits 1 and 4 set) in an accepted frame with a
# configuration packet.
set write_miss [make_net net_fault_write_miss]
make_cell OR4x1_ASAP7_75t_R eco_fault_write_miss [list A $frame_valid_n B $config_valid_n C $address_n(1) D $address_n(4) Y $write_miss]
set zeros_low [make_net net_fault_zeros_low]
make_cell NAND3x1_ASAP7_75t_R eco_fault_zeros_low [list A $address_n(0) B $address_n(2) C $address_n(3) Y $zeros_low]
set zeros_high [make_net net_fault_zeros_high]
make_cell NAND3x1_ASAP7_75t_R eco_fault_zeros_high [list A $address_n(5) B $address_n(6) C $address_n(7) Y $zeros_high]
set write [make_net net_fault_write]
make_cell NOR3x1_ASAP7_75t_R eco_fault_write [list A $write_miss B $zeros_low C $zeros_high Y $write]
set write_n [make_net net_fault_write_n]
make_cell INVx1_ASAP7_75t_R eco_fault_write_n [list A $write Y $write_n]

# registers, on the clock net and scan enable of their chain neighbours
foreach bit {0 1 2 3 4 5 6 7 8} {
    set register_n($bit) [make_net net_fault_register_n_$bit]
    set next($bit) [make_net net_fault_next_$bit]
    set register($bit) [make_cell SDFHx1_ASAP7_75t_R [dict get $register_names $bit] \
        [list CLK $clock_net D $next($bit) SE $scan_enable QN $register_n($bit)]]
}
[$link_to findITerm SI] disconnect
[$register(0) findITerm SI] connect $scan_from
foreach bit {1 2 3 4 5 6 7 8} {
    [$register($bit) findITerm SI] connect $register_n([expr {$bit - 1}])
}
[$link_to findITerm SI] connect $register_n(8)

# compare with the group whose control word-time is placed
set spoil [make_net net_fault_spoil]
foreach bit {0 1 2 3 4 5 6 7} {
    set equal($bit) [make_net net_fault_equal_$bit]
    make_cell XNOR2x1_ASAP7_75t_R eco_fault_equal_$bit [list A $group_seq_n($bit) B $register_n($bit) Y $equal($bit)]
}
set equal_low [make_net net_fault_equal_low]
make_cell AND4x1_ASAP7_75t_R eco_fault_equal_low [list A $equal(0) B $equal(1) C $equal(2) D $equal(3) Y $equal_low]
set equal_high [make_net net_fault_equal_high]
make_cell AND4x1_ASAP7_75t_R eco_fault_equal_high [list A $equal(4) B $equal(5) C $equal(6) D $equal(7) Y $equal_high]
set armed_placed [make_net net_fault_armed_placed]
make_cell NOR3x1_ASAP7_75t_R eco_fault_armed_placed [list A $place_control_n B $group_sequenced_n C $register_n(8) Y $armed_placed]
make_cell AND3x1_ASAP7_75t_R eco_fault_spoil [list A $equal_low B $equal_high C $armed_placed Y $spoil]

# next state: cleared by the reset, loaded by the write, bit 8 also cleared by the spoil
foreach bit {0 1 2 3 4 5 6 7} {
    set select_n [make_net net_fault_select_n_$bit]
    make_cell AO22x1_ASAP7_75t_R eco_fault_select_$bit [list A1 $write A2 $data_n($bit) B1 $write_n B2 $register_n($bit) Y $select_n]
    make_cell NOR2x1_ASAP7_75t_R eco_fault_next_$bit [list A $reset_active B $select_n Y $next($bit)]
}
set hold_n [make_net net_fault_hold_n_8]
make_cell OR2x2_ASAP7_75t_R eco_fault_hold_8 [list A $register_n(8) B $spoil Y $hold_n]
set select_n [make_net net_fault_select_n_8]
make_cell AO22x1_ASAP7_75t_R eco_fault_select_8 [list A1 $write A2 $data_n(8) B1 $write_n B2 $hold_n Y $select_n]
make_cell NOR2x1_ASAP7_75t_R eco_fault_next_8 [list A $reset_active B $select_n Y $next(8)]

# sequence bit 7 of lane 0's control word, inverted on the way to the upstream multiplexer
set intact [pin_net $spoiled_register D]
set spoiled [make_net net_fault_spoiled_bit]
[$spoiled_register findITerm D] disconnect
make_cell XOR2x1_ASAP7_75t_R eco_fault_spoiled_bit [list A $intact B $spoil Y $spoiled]
[$spoiled_register findITerm D] connect $spoiled

# placement
# Each new cell starts at the centre of the cells it connects to, new cells once placed
# included, and the placer moves it to the nearest free sites. Every start cell stays locked.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists [dict get $layout cells] [$inst getName]]} {
        lappend new_cells $inst
    }
}
set placed {}
for {set pass 0} {$pass < 4 && [llength $placed] < [llength $new_cells]} {incr pass} {
    foreach inst $new_cells {
        if {$inst in $placed} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {$net eq $clock_net || $net eq $scan_enable} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {![dict exists [dict get $layout cells] [$cell getName]] && $cell ni $placed} continue
                lassign [$cell getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
        lappend placed $inst
    }
}
if {[llength $placed] != [llength $new_cells]} {
    error "eco: [expr {[llength $new_cells] - [llength $placed]}] new cells have no placed neighbour"
}
place_changed_cells $layout

# routing of the changed nets
set new_layout [layout_snapshot]
set changes [layout_changes $layout $new_layout]
puts "eco: [llength [dict get $changes added]] cells added, [llength [dict get $changes moved]] start cells moved"
puts "eco: wires of [destroy_wires [dict get $changes nets]] nets taken off"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# timing of the new paths
# Only the ends that the change created or rewired are repaired, so that the rest of release
# 1.0 stays as it was signed off.
read_extraction patch
set after [eco_figures]
set ends [concat [lmap bit {0 1 2 3 4 5 6 7 8} {set register($bit)}] [list $spoiled_register]]
set hold_short {}
set setup_short {}
foreach inst $ends {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    puts [format "eco: %s/D setup %.1f ps, hold %.1f ps" [$inst getName] $setup $hold]
    if {$hold < $::env(HOLD_MARGIN)} {
        lappend hold_short $inst
    }
    if {$setup < $::env(SETUP_MARGIN)} {
        lappend setup_short $inst
    }
}
if {[llength $setup_short]} {
    error "eco: setup below the margin at [join [lmap inst $setup_short {$inst getName}] {, }]"
}
set repairs {}
if {[llength $hold_short]} {
    lappend repairs hold
    set repaired_layout [layout_snapshot]
    global_route -start_incremental
    foreach inst $hold_short {
        set name [$inst getName]
        insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins [get_pins -of_objects [get_cells $name] -filter "name == D"] \
            -buffer_name eco_fault_hold_delay -net_name net_fault_hold_delay
    }
    place_changed_cells $repaired_layout
    set repaired [layout_changes $repaired_layout [layout_snapshot]]
    destroy_wires [dict get $repaired nets]
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
    read_extraction patch
    set after [eco_figures]
}
set patched_layout [layout_snapshot]
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists [dict get $layout cells] [$inst getName]]} {
        lappend new_cells $inst
    }
}

# fill
# The start layout's fillers go back where no new cell stands, and the gaps left beside the
# new cells get fillers of their own.
set taken {}
foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set master [$database findMaster $master]
    if {[dict exists $taken $y]} {
        set right [expr {$x + [$master getWidth]}]
        set overlap 0
        foreach span [dict get $taken $y] {
            if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                set overlap 1
                break
            }
        }
        if {$overlap} continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: [expr {[llength $fillers] - $restored}] fillers gave way to new cells"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_stage final
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(BUILD_DIR)/final.v

# parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss ff} {
    write_spef $::env(BUILD_DIR)/final_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $::env(BUILD_DIR)/final_$corner.spef
}
set after [eco_figures]

report_timing_as_is final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_clock_figures $::env(REPORT_DIR)/final.clocks.txt

write_eco_report $::env(REPORT_DIR)/eco.txt $repairs $before $after [layout_changes $layout $patched_layout] $layout $patched_layout
