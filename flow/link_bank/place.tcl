source flow/common/setup.tcl
source flow/common/units.tcl
source flow/link_bank/unbuffer.tcl

read_stage power

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# M1 holds the cells' pins and rails, so routing starts on M2; M8 and M9 carry only power
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# The clock multiplexers, matched delays, divider buffers and forwarding gates stay as the
# RTL builds them.
# The delays on scan_clk see a constant in functional mode, and timing-driven placement
# removes them otherwise.
set_dont_touch [get_cells {u_clock_reset.u_* u_forward_*}]

# a buffer at every port but the clocks
buffer_ports -inputs -outputs

# The placer's own repair passes run at overflows of 0.3 and 0.18. A limit below the first
# keeps only the later one, made nearer the cells' final places.
set placement_options {}
if {[info exists ::env(PLACE_KEEP_REPAIR_BELOW)]} {
    lappend placement_options -keep_resize_below_overflow $::env(PLACE_KEEP_REPAIR_BELOW)
}
global_placement -timing_driven {*}$placement_options -density $::env(PLACE_DENSITY)
report_stage_timing gpl
# The forwarded clocks' ports are where their clocks start, which the timer leaves out of
# output delays, so only the other ports count as unconstrained here.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
with_output_to_variable setup_report {
    check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -verbose
}
set heading ""
set names {}
foreach line [concat [split $setup_report "\n"] [list "Warning: end"]] {
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)$} $line -> verb what] || $line eq "Warning: end"} {
        if {[llength $names]} {
            puts "Warning: There are [llength $names] $heading"
            foreach name $names {
                puts "  $name"
            }
        }
        set heading [expr {$line eq "Warning: end" ? "" : $what}]
        set names {}
    } elseif {[regexp {^\s+(\S+)} $line -> name] && $name ni $clock_ports} {
        lappend names $name
    } elseif {![regexp {^\s} $line] && $line ne ""} {
        puts $line
    }
}
write_stage gpl
write_verilog $::env(BUILD_DIR)/gpl.v
if {$::env(PLACE_STOP) eq "global"} {
    exit
}

# The port buffering passes over clocks and ports under case analysis, so the clock ports
# get their buffers here, at their pins, where global placement cannot pull them away.
foreach name {clk_ln scan_clk} {
    set core [$block getCoreArea]
    set box [[$block findBTerm $name] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($micron)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($micron)}]
    insert_buffer -buffer_cell $::env(CLOCK_INPUT_BUFFER) -net [get_nets $name] -location [list $x $y] \
        -buffer_name ${name}_input -net_name ${name}_buffered
}

estimate_parasitics -placement
# Timing-driven global placement keeps the buffers of its passes on rough placements, most of
# them on paths with far more slack at the final placement than any later step needs; where the
# flow asks, they come out and the nets are repaired for their limits (flow/link_bank/unbuffer.tcl).
# The repair_design below then finds nothing left; it is the plain repair of releases 1.0 and 1.1.
remove_slack_buffers placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# the grid reaches every placed cell
foreach layer {M8 M9} resistance {8.4e-3 8.9e-3} {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_stage_timing place
report_design_area
write_stage place
write_verilog $::env(BUILD_DIR)/place.v

# cells of each unit and where they stand
report_units $block $::env(REPORT_DIR)/place.cells.txt
report_unit_spread $block $::env(REPORT_DIR)/place.units.txt

# worst setup path into each unit's registers and memories, per clock
set report $::env(REPORT_DIR)/place.unit_paths.txt
file delete $report
foreach unit [lsort -unique [lmap inst [$block getInsts] {unit_of_name [$inst getName]}]] {
    if {$unit eq ""} continue
    set ends [get_pins -quiet "$unit.*/D"]
    foreach pin [get_pins -quiet "$unit.*.u_macro/*"] {
        if {[get_property $pin direction] eq "input"} {
            lappend ends $pin
        }
    }
    if {![llength $ends]} continue
    set channel [open $report a]
    puts $channel "unit $unit"
    close $channel
    report_checks -path_delay max -corner ss -to $ends -fields {fanout capacitance slew} >> $report
}

# port strip
# Every receive word and the lane clock pass one buffer of the top in the strip west of
# the lanes.
set lane_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $::env(DESIGN_PARTITION) ? [[$inst getBBox] xMin] : 1e12}
}]]
set in_strip 0
set outside {}
foreach port [concat [get_ports rx_data_*] [get_ports clk_ln]] {
    set net [[$block findBTerm [get_name $port]] getNet]
    set buffers [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $buffers] == 1 && [[[lindex $buffers 0] getBBox] xMax] <= $lane_west} {
        incr in_strip
    } else {
        lappend outside [get_name $port]
    }
}
set channel [open $::env(REPORT_DIR)/place.port_strip.txt w]
puts $channel "port strip: $in_strip of [expr {$in_strip + [llength $outside]}] receive and clock ports end on one buffer west of the lanes"
if {[llength $outside]} {
    puts $channel "others: [join [lrange $outside 0 19]]"
}
close $channel
