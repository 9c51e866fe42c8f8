# forwarded clocks
# rx_clk_N leaves from lane N's clock pin, late enough after the lane's receive registers to
# clear their hold with no minimum input delay. tx_clk_N leaves from a trunk off the clock
# root, early enough ahead of the retiming registers to clear the SerDes's hold. A port delay
# earns no common-path credit, so both windows take the 5% derates on the whole insertion.
# The windows are judged on nominal arrivals at one corner at a time, since a generated
# clock's latency mixes the corners when both are loaded.

set forward_derate_early 0.95
set forward_derate_late 1.05

# largest hold requirement of the receive pins in a partition's timing view
proc receive_hold {library} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set worst -1e9
    foreach section [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
        if {![string match {rx_data*} $section]} continue
        foreach part [lrange [split [string map [list "timing_type : hold_rising" \x02] $section] \x02] 1 end] {
            set part [lindex [split [string map [list "timing_type" \x03] $part] \x03] 0]
            foreach {whole values} [regexp -all -inline {values\s*\(([^)]*)\)} $part] {
                foreach value [regexp -all -inline {[-0-9.]+} $values] {
                    set worst [expr {max($worst, $value)}]
                }
            }
        }
    }
    if {$worst == -1e9} {
        error "clock: no receive hold arcs in $library"
    }
    return $worst
}

proc corner_arrivals {pin} {
    set arrivals {}
    foreach corner {ss ff} {
        set edge [edge_arrival $pin clk_ln $corner]
        if {![llength $edge]} {
            error "clock: clk_ln does not reach $pin"
        }
        dict set arrivals $corner $edge
    }
    return $arrivals
}

proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "clock: cannot create $name"
    }
    place_inst -name $name -location [list $x $y] -status PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "clock: cannot create net $name"
    }
    return $net
}

proc pin_term {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$direction eq "input" && [$iterm isInputSignal]} {
            return $iterm
        }
        if {$direction eq "output" && [$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock: [$inst getName] has no $direction"
}

# Buffers that placement put between a gate and its port are taken out, so that the gate
# drives the port's net directly.
proc strip_port_buffers {gate port_net} {
    set block [ord::get_db_block]
    set net [[pin_term $gate output] getNet]
    while {$net ne $port_net} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1 || ![is_buffer [lindex $next 0]]} {
            error "clock: [$gate getName] reaches its port through more than a chain of buffers"
        }
        set buffer [lindex $next 0]
        set following [[pin_term $buffer output] getNet]
        odb::dbInst_destroy $buffer
        if {$net ne [[pin_term $gate output] getNet]} {
            odb::dbNet_destroy $net
        }
        set net $following
    }
    set output [pin_term $gate output]
    set old [$output getNet]
    $output disconnect
    $output connect $port_net
    if {$old ne "NULL" && $old ne $port_net && [llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

# a chain of cells at given places, from one net to another, named PREFIX_1 and on
# Nets take names of their own, since a net named like an instance reads back from SPEF as
# that instance's pins.
proc build_chain {prefix cells from to} {
    set net $from
    set count [llength $cells]
    set index 0
    set made {}
    foreach cell $cells {
        incr index
        lassign $cell master x y
        set inst [new_cell $master ${prefix}_$index $x $y]
        [pin_term $inst input] connect $net
        if {$index == $count} {
            set net $to
        } else {
            set net [new_net ${prefix}_net_$index]
        }
        [pin_term $inst output] connect $net
        lappend made $inst
    }
    return $made
}

proc destroy_chain {insts} {
    set nets [lmap inst $insts {[pin_term $inst output] getNet}]
    foreach inst $insts {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

set forward_delay $::env(CLOCK_DELAY_BUFFER)
set forward_driver $::env(CLOCK_TRUNK_BUFFER)
set forward_port_buffer $::env(FORWARD_PORT_BUFFER)
set forward_margin $::env(FORWARD_MARGIN)
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set row_height [microns [[[lindex [$block getRows] 0] getBBox] dy]]
set lane_count [llength $lanes]
set report [open $::env(REPORT_DIR)/cts.forward.txt w]
puts $report "forwarded clocks: nominal arrivals from the clk_ln pin and their windows with derates, ps"

proc port_y {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
        error "clock: port $name has no net"
    }
    return $net
}

# receive
set hold_arcs {}
foreach corner {ss ff} {
    dict set hold_arcs $corner [receive_hold [partition_library $corner]]
}
puts $report "receive hold at the partition's pins: $hold_arcs"
set forward_cells {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set name rx_clk_$lane
    set gate [dict get $forward_gates $name]
    set partition [$block findInst u_lane_$lane]
    set clock_pin [$partition findITerm clk_ln]
    set tap [$clock_pin getNet]
    set pin_box [$clock_pin getBBox]
    set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set lane_east_x [microns [[$partition getBBox] xMax]]

    [$gate findITerm A] connect $tap
    place_inst -name [$gate getName] -location [list [expr {$lane_east_x + 1.0}] $pin_y] -status PLACED
    set gated [port_net $name]
    strip_port_buffers $gate $gated
    set start [new_net ${name}_gated]
    set output [pin_term $gate output]
    $output disconnect
    $output connect $start

    set port_y [port_y $name]
    set capture [corner_arrivals [get_full_name [get_pins u_lane_$lane/clk_ln]]]
    set chain {}
    for {set delays 0} {$delays <= 12} {incr delays} {
        destroy_chain $chain
        set cells {}
        for {set index 0} {$index < $delays} {incr index} {
            lappend cells [list $forward_delay [expr {$lane_east_x + 2.0 + $index * 1.0}] [expr {$pin_y + $row_height}]]
        }
        lappend cells [list $forward_driver [expr {$lane_east_x + 2.0}] [expr {$pin_y - $row_height}]]
        lappend cells [list $forward_port_buffer [expr {$core_x0 + 0.5}] $port_y]
        set chain [build_chain ${name}_chain $cells $start $gated]
        estimate_parasitics -placement
        set launch [corner_arrivals [get_full_name [get_pins ${name}_chain_[llength $cells]/Y]]]
        set short {}
        foreach corner {ss ff} {
            set needed [expr {($forward_derate_late * ([lindex [dict get $capture $corner] 1] + [dict get $hold_arcs $corner]) + 10) / $forward_derate_early + $forward_margin}]
            dict set short $corner [expr {$needed - [lindex [dict get $launch $corner] 0]}]
        }
        if {[tcl::mathfunc::max {*}[dict values $short]] <= 0} break
    }
    if {[tcl::mathfunc::max {*}[dict values $short]] > 0} {
        error "clock: $name stays short of the receive hold window: $short"
    }
    lappend forward_cells $gate {*}$chain
    foreach corner {ss ff} {
        puts $report [format "%s %s: partition pin %.1f, port %.1f, %d delay cells, %.1f ps beyond the hold window" $name $corner \
            [lindex [dict get $capture $corner] 1] [lindex [dict get $launch $corner] 0] $delays [expr {-[dict get $short $corner]}]]
    }
}

# transmit
# The trunk leaves the root beside the multiplexer, runs east along the clock channel to
# the retiming strip, and splits there to the northern and southern lanes.
set trunk_start [new_net tx_clk_root]
set tap_buffer [new_cell $forward_driver tx_clk_tap [expr {$root_x - 2.0}] [expr {$root_y + 2 * $row_height}]]
# It taps clk_ln ahead of the root multiplexer, whose delay the window at FF cannot spare;
# the forwarding gates hold the copies low in shift mode all the same.
set lane_input [[$root_multiplexer findITerm A1] getNet]
[pin_term $tap_buffer input] connect $lane_input
[pin_term $tap_buffer output] connect $trunk_start
$root_group addInst $tap_buffer
set trunk_end_x [expr {$core_x1 - 8.0}]
set trunk_cells {}
set length [expr {$trunk_end_x - $root_x}]
set steps [expr {int(ceil($length / $::env(FORWARD_TRUNK_STEP)))}]
for {set step 1} {$step <= $steps} {incr step} {
    lappend trunk_cells [list $forward_driver [expr {$root_x + $length * $step / $steps}] [expr {$root_y + 2 * $row_height}]]
}
set trunk_end [new_net tx_clk_trunk]
set delay_start [new_net tx_clk_delayed]
lappend forward_cells $tap_buffer {*}[build_chain tx_clk_trunk $trunk_cells $delay_start $trunk_end]

set branch_lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    dict lappend branch_lanes [expr {$lane < $lane_count / 2 ? "north" : "south"}] $lane
}
foreach side {north south} {
    set ys [lmap lane [dict get $branch_lanes $side] {port_y tx_clk_$lane}]
    set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set branch [new_net tx_clk_$side]
    lappend forward_cells {*}[build_chain tx_clk_$side [list [list $forward_driver [expr {$core_x1 - 6.0}] $middle]] $trunk_end $branch]
    foreach lane [dict get $branch_lanes $side] {
        set name tx_clk_$lane
        set gate [dict get $forward_gates $name]
        set gated [port_net $name]
        set port_y [port_y $name]
        [$gate findITerm A] connect $branch
        place_inst -name [$gate getName] -location [list [expr {$core_x1 - 3.0}] $port_y] -status PLACED
        strip_port_buffers $gate $gated
        set start [new_net ${name}_gated]
        set output [pin_term $gate output]
        $output disconnect
        $output connect $start
        lappend forward_cells $gate {*}[build_chain ${name}_chain [list [list $forward_port_buffer [expr {$core_x1 - 1.0}] $port_y]] $start $gated]
    }
}

# transmit window of each lane
# The SerDes's hold (30 ps) bounds the forwarded clock by the earliest words at the pins. The
# 450 ps output delay bounds it by the latest retiming register's clock and 150 ps for its
# clock-to-output and port path, since the data paths are repaired only after this step.
proc word_arrivals {ports corner} {
    set earliest 1e9
    foreach port $ports {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $port}
        foreach {whole early late} [regexp -all -inline {\(clk_ln \^\) [rf] (\S+):(\S+)} $text] {
            set earliest [expr {min($earliest, $early)}]
        }
    }
    if {$earliest == 1e9} {
        error "clock: no clk_ln arrival at [lindex $ports 0]"
    }
    return $earliest
}

set launch_registers {}
foreach inst [get_cells u_tx_retime.*] {
    if {[regexp {^u_tx_retime\.tx_data\[([0-9]+)\]} [get_full_name $inst] -> bit]} {
        dict lappend launch_registers [expr {$bit / 64}] "[get_full_name $inst]/CLK"
    }
}
if {[dict size $launch_registers] != $lane_count} {
    error "clock: retiming registers found for [dict size $launch_registers] of $lane_count lanes"
}
set windows {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set ports [lmap port [get_ports tx_data_${lane}*] {get_full_name $port}]
    foreach corner {ss ff} {
        set latest -1e9
        foreach pin [dict get $launch_registers $lane] {
            set latest [expr {max($latest, [lindex [edge_arrival $pin clk_ln $corner] 1])}]
        }
        dict set windows $lane $corner [list \
            [expr {($forward_derate_late * $latest + 150 + 450 + 30 - 1000) / $forward_derate_early}] \
            [expr {($forward_derate_early * [word_arrivals $ports $corner] - 10 - 30) / $forward_derate_late}]]
    }
}

proc transmit_margins {windows} {
    set setup 1e9
    set hold 1e9
    dict for {lane corners} $windows {
        dict for {corner bounds} $corners {
            lassign [edge_arrival [get_full_name [get_pins tx_clk_${lane}_chain_1/Y]] clk_ln $corner] early late
            set setup [expr {min($setup, $early - [lindex $bounds 0])}]
            set hold [expr {min($hold, [lindex $bounds 1] - $late)}]
        }
    }
    return [list $setup $hold]
}

# Delay cells behind the tap buffer centre the forwarded clocks in their windows.
proc set_transmit_delays {count} {
    global transmit_delay_cells tap_buffer trunk_start delay_start forward_delay root_x root_y row_height
    destroy_chain $transmit_delay_cells
    set transmit_delay_cells {}
    set output [pin_term $tap_buffer output]
    $output disconnect
    if {$count == 0} {
        $output connect $delay_start
        return
    }
    $output connect $trunk_start
    set cells {}
    for {set index 1} {$index <= $count} {incr index} {
        lappend cells [list $forward_delay [expr {$root_x - 2.0 + $index * 1.0}] [expr {$root_y + 2 * $row_height}]]
    }
    set transmit_delay_cells [build_chain tx_clk_delay $cells $trunk_start $delay_start]
}

set transmit_delay_cells {}
set delays 0
set_transmit_delays 0
estimate_parasitics -placement
set margins [transmit_margins $windows]
while {[lindex $margins 1] > [lindex $margins 0] && $delays < 20} {
    set_transmit_delays [expr {$delays + 1}]
    estimate_parasitics -placement
    set trial [transmit_margins $windows]
    if {min([lindex $trial 0], [lindex $trial 1]) < min([lindex $margins 0], [lindex $margins 1])} {
        set_transmit_delays $delays
        break
    }
    incr delays
    set margins $trial
}
lappend forward_cells {*}$transmit_delay_cells
estimate_parasitics -placement
dict for {lane corners} $windows {
    dict for {corner bounds} $corners {
        lassign [edge_arrival [get_full_name [get_pins tx_clk_${lane}_chain_1/Y]] clk_ln $corner] early late
        puts $report [format "tx_clk_%d %s: port %.1f to %.1f, window %.1f to %.1f" $lane $corner $early $late {*}$bounds]
    }
}
puts $report [format "transmit: %d delay cells, %.1f ps to the setup bound and %.1f ps to the hold bound at worst" $delays {*}$margins]
close $report
if {min([lindex $margins 0], [lindex $margins 1]) < $forward_margin} {
    error "clock: the transmit clocks leave less than $forward_margin ps in their windows: setup and hold $margins"
}

set_dont_touch [lmap inst $forward_cells {$inst getName}]
foreach inst $forward_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [get_nets [[$iterm getNet] getName]]
        }
    }
}
global_connect
puts "clock: forwarded clocks built, [llength $forward_cells] cells"
