source flow/common/setup.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# cell area of the netlist
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $micron}]
set site_width [expr {double([$site getWidth]) / $micron}]

# core at the starting utilization, in the outline's proportions (172 x 28 um)
set utilization 0.52
set aspect [expr {28.0 / 172.0}]
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {sqrt($core_area * $aspect)}]

# The east edge takes every pin but the receive words, at about 1.5 tracks of M4 each.
set pin_pitch [expr {double([[$tech findLayer M4] getPitch]) / $micron}]
set east_pins [expr {[llength [all_inputs]] + [llength [all_outputs]] - [llength [get_ports rx_data*]]}]
set pin_height [expr {1.5 * $east_pins * $pin_pitch}]
if {$pin_height > $core_height} {
    puts "floorplan: height set by $east_pins east pins, [format %.2f $pin_height] um"
    set core_height $pin_height
}

set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $rows $die_width $die_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# pins
# Receive words enter on the west edge. Every other port is on the east edge, which faces the
# spine: frame receiver ports to the north, clocks, resets and scan in the middle, and the
# transmit ports to the south.
set receive_words [get_ports rx_data*]
set frame_receiver [get_ports {rx_frame* rx_crc* rx_valid rx_lock rx_marker rx_phase rx_pad rx_start}]
set clocks_resets [get_ports {clk_ln clk_fr rst_ln_n rst_fr_n scan_in scan_en scan_out}]
set transmit [get_ports {tx_frame* tx_last tx_data*}]

set placed [concat $receive_words $frame_receiver $clocks_resets $transmit]
foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $placed $port] < 0} {
        error "floorplan: port [get_name $port] belongs to no pin group"
    }
}

proc east_band {ports low high} {
    set names [lmap port $ports {get_name $port}]
    set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" $low $high]
}

set east_count [expr {double([llength $frame_receiver]) + [llength $clocks_resets] + [llength $transmit]}]
set north [expr {$die_height - $margin_y}]
set split_high [expr {$north - $core_height * [llength $frame_receiver] / $east_count}]
set split_low [expr {$split_high - $core_height * [llength $clocks_resets] / $east_count}]
east_band $frame_receiver $split_high $north
east_band $clocks_resets $split_low $split_high
east_band $transmit $margin_y $split_low
set_io_pin_constraint -pin_names [lmap port $receive_words {get_name $port}] -region left:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
    -corner_avoidance $margin_y -exclude top:* -exclude bottom:*

# taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

write_stage floorplan
