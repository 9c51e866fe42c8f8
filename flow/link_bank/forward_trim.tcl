# transmit clocks on the routed database
# The clock step places tx_clk_N by wires estimated at placement, which priced the long trunk
# about 100 ps slower at SS than it routed. Delay cells behind the trunk's tap centre the
# forwarded clocks between the setup and hold bounds of the words again, from extracted
# arrivals at one corner at a time. The bounds are those of the clock step, with the words'
# own latest arrivals in place of its 150 ps allowance.

proc trim_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk_ln \^\) r (\S+):(\S+)} $text -> early late]} {
        error "eco: clk_ln does not reach $pin"
    }
    return [list $early $late]
}

proc trim_word_span {ports corner} {
    set earliest 1e9
    set latest -1e9
    foreach port $ports {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $port}
        foreach {whole early late} [regexp -all -inline {\(clk_ln \^\) [rf] (\S+):(\S+)} $text] {
            set earliest [expr {min($earliest, $early)}]
            set latest [expr {max($latest, $late)}]
        }
    }
    if {$earliest == 1e9} {
        error "eco: no clk_ln arrival at [lindex $ports 0]"
    }
    return [list $earliest $latest]
}

# {setup {corner margin} hold {corner margin} step {corner delay}}, ps
proc transmit_margins {} {
    unset_timing_derate
    set lanes [llength [get_cells -filter "ref_name == $::env(DESIGN_PARTITION)"]]
    set margins {}
    foreach corner {ss ff} {
        set setup 1e9
        set hold 1e9
        for {set lane 0} {$lane < $lanes} {incr lane} {
            lassign [trim_word_span [lmap port [get_ports tx_data_${lane}*] {get_full_name $port}] $corner] earliest latest
            lassign [trim_arrival tx_clk_${lane}_chain_1/Y $corner] early late
            set setup [expr {min($setup, $early - (1.05 * $latest + 450 + 30 - 1000) / 0.95)}]
            set hold [expr {min($hold, (0.95 * $earliest - 10 - 30) / 1.05 - $late)}]
        }
        dict set margins setup $corner $setup
        dict set margins hold $corner $hold
        # one delay cell of the receive chains, as routed
        set step [expr {[lindex [trim_arrival rx_clk_0_chain_2/Y $corner] 1] - [lindex [trim_arrival rx_clk_0_chain_1/Y $corner] 1]}]
        dict set margins step $corner $step
    }
    return $margins
}

# delay cells that leave the largest margin on both sides
proc transmit_trim_count {margins} {
    set best 0
    set best_margin -1e9
    for {set count 0} {$count <= 8} {incr count} {
        set worst 1e9
        foreach corner {ss ff} {
            set shift [expr {$count * [dict get $margins step $corner]}]
            set worst [expr {min($worst, [dict get $margins setup $corner] + 0.95 * $shift, [dict get $margins hold $corner] - 1.05 * $shift)}]
        }
        if {$worst > $best_margin} {
            set best $count
            set best_margin $worst
        }
    }
    return [list $best $best_margin]
}

proc add_transmit_delays {count} {
    set block [ord::get_db_block]
    set tap [$block findInst tx_clk_tap]
    set output [$tap findITerm Y]
    set trunk [$output getNet]
    set box [$tap getBBox]
    set micron [$block getDbUnitsPerMicron]
    set x [expr {double([$box xMax]) / $micron + 0.5}]
    set y [expr {double([$box yMin]) / $micron}]
    set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
    unset_dont_touch [$tap getName]
    unset_dont_touch [get_nets [$trunk getName]]
    $output disconnect
    set net [odb::dbNet_create $block tx_clk_trim_net_0]
    $output connect $net
    set nets [list [$trunk getName] tx_clk_trim_net_0]
    set added {}
    for {set index 1} {$index <= $count} {incr index} {
        set inst [odb::dbInst_create $block $master tx_clk_trim_$index]
        [$inst findITerm A] connect $net
        if {$index == $count} {
            set net $trunk
        } else {
            set net [odb::dbNet_create $block tx_clk_trim_net_$index]
            lappend nets tx_clk_trim_net_$index
        }
        [$inst findITerm Y] connect $net
        place_inst -name tx_clk_trim_$index -location [list [expr {$x + ($index - 1) * 1.0}] $y] -status PLACED
        lappend added tx_clk_trim_$index
    }
    set_dont_touch [concat $added [list [$tap getName]]]
    set_dont_touch [get_nets $nets]
    global_connect
    return $added
}
