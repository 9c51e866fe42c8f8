source flow/common/setup.tcl
source flow/link_bank/clock_report.tcl
source flow/link_bank/unbuffer.tcl

read_stage place

# The clock cells are SLVT, which the data paths do not use, so their masters come in here.
read_lef $::env(CLOCK_CELL_LEF)

set block [ord::get_db_block]

# port buffers
# Placement gives no buffer to an input that its constraints hold constant (scan_en).
foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_name $port]] getNet]
    set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} continue
    if {[get_name $port] in {scan_clk scan_mode}} continue
    # Brackets of a bus bit are kept out of the new names, which an extracted netlist
    # escapes otherwise than the layout.
    set name [regsub -all {[][]} [$net getName] _]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
        -buffer_name ${name}_port -net_name ${name}_port
    puts "clock: port buffer on [get_name $port]"
}

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# The platform's clock wire value (51 ohm/um) is that of M2. The trees run on M4 and up,
# and the estimate would build deeper trees than needed.
set_wire_rc -clock -layer M5

# The trees are built and balanced on nominal delays; the constraints bring the derates
# back once the trees stand.
unset_timing_derate

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock: [$net getName] has no driver"
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock: [$inst getName] has no output"
}

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock: [$inst getName] has no input"
}

proc port_buffer {name} {
    set loads [loads [[[ord::get_db_block] findBTerm $name] getNet]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        error "clock: port $name does not end on one buffer"
    }
    return [[lindex $loads 0] getInst]
}

# The scan outputs run from the chain ends across the top to the north edge, behind the hold
# buffers of shift mode, and the repairs leave port buffers as they are.
foreach port [get_ports scan_out*] {
    set net [[$block findBTerm [get_name $port]] getNet]
    replace_cell [[driver $net] getName] $::env(SCAN_OUT_PORT_BUFFER)
}

# clock root
# Traced from the divided clocks' buffers: the divider flops, the multiplexer of the lane
# clock ahead of them, and the matched delay behind it, which ends on the clk_ln tree.
proc generated_source {clock} {
    set pin [lindex [get_property [get_clocks $clock] sources] 0]
    return [[ord::get_db_block] findInst [file dirname [get_full_name $pin]]]
}

set root {}
foreach clock {clk_fr clk_q} {
    set buffer [generated_source $clock]
    set path [list $buffer]
    set divider [driver [input_net $buffer]]
    while {[$divider findITerm CLK] eq "NULL"} {
        set path [linsert $path 0 $divider]
        set divider [driver [input_net $divider]]
    }
    set multiplexer [[lindex [loads [output_net $buffer]] 0] getInst]
    dict set root $clock [concat [list $divider] $path [list $multiplexer]]
    dict set tree_nets $clock [output_net $multiplexer]
}

# The divider flops and the inverters behind them are sized up, in the flop's threshold
# voltage, since their delay is part of every divided clock's insertion.
regexp {_[^_]+$} $::env(CLOCK_DIVIDER_FLOP) threshold
foreach clock {clk_fr clk_q} {
    set path [dict get $root $clock]
    replace_cell [[lindex $path 0] getName] $::env(CLOCK_DIVIDER_FLOP)
    foreach inst [lrange $path 1 end-2] {
        replace_cell [$inst getName] [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] x4_ASAP7_75t$threshold]
    }
}

set root_net [[[lindex [dict get $root clk_fr] 0] findITerm CLK] getNet]
set root_multiplexer [driver $root_net]

# The divided clocks' source buffers and the three multiplexers stand in every tree's
# insertion delay as well, so they get the strongest cells that serve.
proc resize_kept {inst master} {
    unset_dont_touch [$inst getName]
    replace_cell [$inst getName] $master
    set_dont_touch [$inst getName]
}
foreach clock {clk_fr clk_q} {
    resize_kept [lindex [dict get $root $clock] end-1] $::env(CLOCK_SOURCE_BUFFER)
    resize_kept [lindex [dict get $root $clock] end] $::env(CLOCK_MUX_CELL)
}
resize_kept $root_multiplexer $::env(CLOCK_MUX_CELL)

set net $root_net
set matched_delay {}
while {1} {
    set stages [lmap iterm [loads $net] {expr {[is_buffer [$iterm getInst]] ? [$iterm getInst] : [continue]}}]
    if {[llength $stages] != 1} break
    lappend matched_delay [lindex $stages 0]
    set net [output_net [lindex $stages 0]]
}
dict set tree_nets clk_ln $net
dict set root clk_ln [concat [list $root_multiplexer] $matched_delay]
puts "clock: root [$root_multiplexer getName], [llength $matched_delay] stages of matched delay on clk_ln"

# The scan_clk side of each multiplexer: clk_ln takes it straight, the divided clocks
# through their own matched delays.
set scan_loads [loads [output_net [port_buffer scan_clk]]]
set scan_delays {}
foreach iterm $scan_loads {
    set inst [$iterm getInst]
    set stages {}
    while {[is_buffer $inst]} {
        lappend stages $inst
        set inst [[lindex [loads [output_net $inst]] 0] getInst]
    }
    dict set scan_delays [$inst getName] $stages
}

# floorplan areas, from the blocks
set lanes {}
set lane_east 0
set ring_west 1e12
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $::env(DESIGN_PARTITION)} {
        lappend lanes [list [$box yMin] [$box yMax]]
        set lane_east [expr {max($lane_east, [$box xMax])}]
    } elseif {[string match u_replay.u_ring_* [$inst getName]]} {
        set ring_west [expr {min($ring_west, [$box xMin])}]
    }
}
set clock_port_name [get_full_name [lindex [get_property [get_clocks clk_ln] sources] 0]]
set clock_port [[$block findBTerm $clock_port_name] getBBox]
set port_y [expr {([$clock_port yMin] + [$clock_port yMax]) / 2}]
set channel {}
foreach lower $lanes {
    foreach upper $lanes {
        if {[lindex $lower 1] <= $port_y && [lindex $upper 0] >= $port_y} {
            if {![llength $channel] || [lindex $upper 0] - [lindex $lower 1] < [lindex $channel 1] - [lindex $channel 0]} {
                set channel [list [lindex $lower 1] [lindex $upper 0]]
            }
        }
    }
}
if {![llength $channel]} {
    error "clock: the clk_ln pin faces no channel between the lanes"
}
set root_x [microns [expr {($lane_east + $ring_west) / 2}]]
set root_y [microns [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]]
puts [format "clock: channel %.2f to %.2f um, root at %.2f %.2f um" [microns [lindex $channel 0]] [microns [lindex $channel 1]] $root_x $root_y]

# The root cells stand in three rows at the middle of the spine, clk_ln on the channel's
# centre line and the divided clocks a few rows above and below it.
proc place_row {insts x y} {
    foreach inst $insts {
        place_inst -name [$inst getName] -location [list $x $y] -status PLACED
        set x [expr {$x + [microns [[$inst getMaster] getWidth]] + 0.216}]
    }
}

place_row [dict get $root clk_ln] $root_x $root_y
foreach clock {clk_fr clk_q} offset {1.08 -1.08} {
    set multiplexer [lindex [dict get $root $clock] end]
    place_row [concat [dict get $scan_delays [$multiplexer getName]] [dict get $root $clock]] \
        [expr {$root_x - 4.0}] [expr {$root_y + $offset}]
}

# A lockup latch ahead of a divider flop in its chain hangs on the root net. Left beside the
# previous flop of its chain, it drew that net 130 um across the die and broke the clock slew
# limit, so it joins the root cells.
set root_group [$block findGroup clock_root]
foreach iterm [loads $root_net] {
    set inst [$iterm getInst]
    if {![regexp {^DLL} [[$inst getMaster] getName]]} continue
    place_inst -name [$inst getName] -location [list [expr {$root_x - 4.0}] [expr {$root_y - 2.16}]] -status PLACED
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
    }
    $root_group addInst $inst
    puts "clock: [$inst getName] moved to the root"
}

# forwarded clocks
# Their gates stay off the trees while these are built, and join them at their taps after.
set forward_gates {}
foreach direction {rx tx} {
    for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
        set gate [$block findInst u_forward_${direction}_$lane.u_cell]
        if {$gate eq "NULL"} {
            error "clock: no gate for ${direction}_clk_$lane"
        }
        unset_dont_touch [$gate getName]
        [$gate findITerm A] disconnect
        dict set forward_gates ${direction}_clk_$lane $gate
    }
}

# trunks
# The lane clock runs from its pin buffer along the channel to the root multiplexer, and
# the scan clock from its pin buffer on the north edge down the spine, both with repeaters
# at even steps.
proc repeat_trunk {net x0 y0 x1 y1 name} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / $::env(CLOCK_TRUNK_STEP))) - 1}]
    set inserted {}
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {double($step) / ($count + 1)}]
        set x [expr {$x1 + ($x0 - $x1) * $share}]
        set y [expr {$y1 + ($y0 - $y1) * $share}]
        if {![llength $inserted]} {
            set where [list -net [get_nets [$net getName]]]
        } else {
            set where [list -load_pins [get_pins [get_full_name [lindex $inserted end]]/A]]
        }
        lappend inserted [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) {*}$where \
            -location [list $x $y] -buffer_name ${name}_$step -net_name ${name}_$step]
    }
    puts [format "clock: %s, %.1f um with %d repeaters" $name $length $count]
    return $inserted
}

# The repeaters are put in from the root end, each ahead of the one before.
set ln_input [port_buffer $clock_port_name]
replace_cell [$ln_input getName] $::env(CLOCK_TRUNK_BUFFER)
set trunk [repeat_trunk [output_net $ln_input] {*}[location $ln_input] $root_x $root_y clk_ln_trunk]
set scan_input [port_buffer scan_clk]
set trunk [concat $trunk [repeat_trunk [output_net $scan_input] {*}[location $scan_input] $root_x $root_y scan_clk_trunk]]
set_dont_touch $trunk

# clock gates
# Each gate stands at the median of its registers. Registers farther than the reach from
# there are grouped by the same reach, and each group gets a copy of the gate at its own
# median, so that no gated branch runs across the die and sets the depth of the whole
# clk_fr tree.
proc median_location {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [location [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc copy_gate {gate iterms name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    place_inst -name $name -location [median_location $iterms]
    return $net
}

# memories
# With a lead set, the memories come off clk_fr while the trees are built. Balanced with the
# registers that write them, a memory took its edge up to 70 ps after them at FF, and every
# write data bit then needed four hold buffers for the memory's 50 ps of hold. A memory whose
# clock comes through a gate of its own has that gate beside its clock pin, and the gate's
# clock input is what comes off. The gate is sized up in the clock trees' threshold voltage:
# the RTL's ICGx1 took 192 ps and a 389 ps edge at SS into the memory's 26 fF clock pin.
set memory_clocks {}
set memory_gates {}
if {[info exists ::env(MEMORY_CLOCK_LEAD)]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq $::env(DESIGN_PARTITION)} continue
        set clock_term [$inst findITerm $::env(MEMORY_CLOCK_PIN)]
        set sink $clock_term
        set gate [driver [$clock_term getNet]]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            set pin [$clock_term getBBox]
            set box [$inst getBBox]
            set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
            if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
                set pin_x [expr {[microns [$box xMin]] - $::env(MEMORY_GATE_OFFSET)}]
            } else {
                set pin_x [expr {[microns [$box xMax]] + $::env(MEMORY_GATE_OFFSET)}]
            }
            place_inst -name [$gate getName] -location [list $pin_x $pin_y]
            replace_cell [$gate getName] $::env(MEMORY_GATE_CELL)
            lappend memory_gates $gate
            set sink [$gate findITerm CLK]
        }
        dict set memory_clocks [$inst getName] $sink
        $sink disconnect
    }
    puts "clock: [dict size $memory_clocks] memories off clk_fr while the trees are built, [llength $memory_gates] behind gates of their own"
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $memory_gates} {
        lappend gates $inst
    }
}
set gated_nets {}
foreach gate $gates {
    set net [output_net $gate]
    set centre [median_location [loads $net]]
    place_inst -name [$gate getName] -location $centre
    lappend gated_nets [$net getName]
    set groups {}
    foreach iterm [loads $net] {
        set place [location [$iterm getInst]]
        if {[distance $place $centre] <= $::env(CLOCK_GATE_REACH)} continue
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] seed members
            if {[distance $place $seed] <= $::env(CLOCK_GATE_REACH)} {
                lset groups $index 1 [concat $members [list $iterm]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $place [list $iterm]]
        }
    }
    set index 0
    foreach group $groups {
        lappend gated_nets [[copy_gate $gate [lindex $group 1] [$gate getName]_copy_$index] getName]
        incr index
    }
    if {$index} {
        puts "clock: [$gate getName] copied $index times for [tcl::mathop::+ {*}[lmap group $groups {llength [lindex $group 1]}]] registers"
    }
}
global_connect
detailed_placement

# The memories stay on clk_fr while the trees are built. Taken off and hung on the nearest
# register leaf afterwards, the data memories ended 100 to 240 um from their leaf buffers,
# since the registers next to them are gated; left on, the tree builder balances them with
# the registers. With a lead set they are handled apart, as above.

# trees
# The gated branches are built first, so that the trees above see their delay when they
# balance.
set clock_cells [get_lib_cells [concat $::env(CLOCK_BUFFERS) $::env(CLOCK_ROOT_BUFFER) $::env(CLOCK_DELAY_BUFFER)]]
unset_dont_use $clock_cells
set tree_options [list -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -max_skew $::env(CLOCK_MAX_SKEW) -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE)]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets [lmap clock {clk_ln clk_fr clk_q} {[dict get $tree_nets $clock] getName}] {*}$tree_options

# equal trees
# The three trees meet at every crossing, so the earlier ones get delay at their roots
# until their mean arrivals at the slow corner are within one delay buffer of the latest.
# Most clk_ln to clk_fr crossings lie inside the lanes, whose two trees are equally deep, so
# clk_ln is matched to clk_fr at the lanes' pins rather than over all sinks; padding it to the
# mean over all sinks put its lane pins 20 to 34 ps after clk_fr's.
proc partition_mean {arrivals clock corner} {
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $arrivals $clock] {
        if {[get_cells -quiet -filter "ref_name == $::env(DESIGN_PARTITION)" [file dirname $pin]] eq ""} continue
        set sum [expr {$sum + [tcl::mathop::+ {*}[dict get $corners $corner]] / 2.0}]
        incr count
    }
    if {!$count} {
        error "clock: $clock reaches no partition"
    }
    return [expr {$sum / $count}]
}

proc tree_means {} {
    estimate_parasitics -placement
    set arrivals [clock_arrivals {clk_ln clk_fr clk_q}]
    set means [dict create {*}[concat {*}[lmap clock {clk_fr clk_q} {list $clock [mean_arrival $arrivals $clock ss]}]]]
    set lane_offset [expr {[partition_mean $arrivals clk_ln ss] - [partition_mean $arrivals clk_fr ss]}]
    dict set means clk_ln [expr {[dict get $means clk_fr] + $lane_offset}]
    return $means
}

set means [tree_means]
puts "clock: mean arrivals at the slow corner before matching: $means"
set matching {}
foreach clock {clk_ln clk_fr clk_q} {
    while {1} {
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set gap [expr {$latest - [dict get $means $clock]}]
        if {$gap <= 0} break
        set load_pins [lmap iterm [loads [dict get $tree_nets $clock]] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $load_pins -load_pins_on_diff_nets \
            -buffer_name ${clock}_match -net_name ${clock}_match]
        set next [tree_means]
        if {abs($latest - [dict get $next $clock]) >= $gap} {
            remove_buffers $buffer
            break
        }
        lappend matching $buffer
        set means $next
    }
}
if {[llength $matching]} {
    set_dont_touch $matching
}
set means [tree_means]
puts "clock: [llength $matching] delay buffers at the roots, mean arrivals at the slow corner: $means"
source flow/link_bank/forward.tcl

# memory clocks
# The memories get a tree of their own from the clk_fr root, whose root takes delay buffers
# until their mean arrival at the slow corner is the lead ahead of the registers that write
# them.
proc pin_arrival {pin corner} {
    set times [edge_arrival [get_pins $pin] clk_fr $corner]
    if {![llength $times]} {
        error "clock: clk_fr does not reach $pin"
    }
    return [expr {[tcl::mathop::+ {*}$times] / 2.0}]
}

proc writer_arrival {name} {
    set times {}
    foreach pin [get_fanin -to [get_pins $name/* -filter "direction == input"] -startpoints_only] {
        if {![get_property $pin is_register_clock]} continue
        set arrival [edge_arrival $pin clk_fr ss]
        if {[llength $arrival]} {
            lappend times [expr {[tcl::mathop::+ {*}$arrival] / 2.0}]
        }
    }
    if {![llength $times]} {
        error "clock: no clk_fr register writes $name"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc memory_means {memories} {
    estimate_parasitics -placement
    set memory_sum 0.0
    set writer_sum 0.0
    foreach name $memories {
        set memory_sum [expr {$memory_sum + [pin_arrival $name/$::env(MEMORY_CLOCK_PIN) ss]}]
        set writer_sum [expr {$writer_sum + [writer_arrival $name]}]
    }
    return [list [expr {$memory_sum / [llength $memories]}] [expr {$writer_sum / [llength $memories]}]]
}

if {[dict size $memory_clocks]} {
    set root_net [dict get $tree_nets clk_fr]
    set memory_root [new_cell $::env(MEMORY_CLOCK_BUFFER) memory_clock_root {*}[location [driver $root_net]]]
    set memory_net [new_net memory_clock]
    [pin_term $memory_root input] connect $root_net
    [pin_term $memory_root output] connect $memory_net
    foreach sink [dict values $memory_clocks] {
        $sink connect $memory_net
    }
    detailed_placement
    unset_dont_use $clock_cells
    clock_tree_synthesis -clk_nets [list [$memory_net getName]] {*}$tree_options
    set_dont_use $clock_cells

    set memories [dict keys $memory_clocks]
    lassign [memory_means $memories] memory_mean writer_mean
    puts [format "clock: memories at %.1f ps at the slow corner, their writers at %.1f" $memory_mean $writer_mean]
    set memory_delays {}
    set root_pin [get_pins memory_clock_root/[[[pin_term $memory_root input] getMTerm] getName]]
    while {1} {
        set gap [expr {$writer_mean - $::env(MEMORY_CLOCK_LEAD) - $memory_mean}]
        if {$gap <= 0} break
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $root_pin \
            -buffer_name memory_clock_delay -net_name memory_clock_delay]
        lassign [memory_means $memories] next_memory next_writer
        if {abs($next_writer - $::env(MEMORY_CLOCK_LEAD) - $next_memory) >= $gap} {
            remove_buffers $buffer
            break
        }
        lappend memory_delays $buffer
        set memory_mean $next_memory
        set writer_mean $next_writer
    }
    set_dont_touch [concat [list memory_clock_root] $memory_delays [lmap gate $memory_gates {$gate getName}]]
    foreach name $memories {
        puts [format "clock: %s at %.1f ps at the slow corner, its writers at %.1f" $name \
            [pin_arrival $name/$::env(MEMORY_CLOCK_PIN) ss] [writer_arrival $name]]
    }
    puts [format "clock: %d delay buffers on the memory tree, memories at %.1f ps, writers at %.1f" \
        [llength $memory_delays] $memory_mean $writer_mean]
}
report_clock_figures $::env(REPORT_DIR)/cts_tree.clocks.txt
if {[info exists ::env(CLOCK_STOP)] && $::env(CLOCK_STOP) eq "tree"} {
    write_db $::env(BUILD_DIR)/cts_tree.odb
    exit
}

# shift mode
# scan_clk reaches the clk_ln tree through the root multiplexer, the matched delay and the
# buffers put in for the divider above, and the divided clocks' trees through their own
# delays on scan_clk. Those get buffers ahead of their multiplexers until the three trees
# are level in shift mode too. The functional constraints come back below.
set sinks [clock_arrivals {clk_ln clk_fr clk_q}]
set_case_analysis 1 [get_ports scan_mode]
unset_case_analysis [get_ports scan_clk]
set_case_analysis 0 [get_ports $clock_port_name]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]

proc shift_means {sinks} {
    estimate_parasitics -placement
    set arrivals [dict get [clock_arrivals scan_clk] scan_clk]
    set means {}
    foreach clock {clk_ln clk_fr clk_q} {
        set times [lmap pin [dict keys [dict get $sinks $clock]] {tcl::mathop::+ {*}[dict get $arrivals $pin ss]}]
        dict set means $clock [expr {[tcl::mathop::+ {*}$times] / 2.0 / [llength $times]}]
    }
    return $means
}

set means [shift_means $sinks]
puts "clock: mean scan_clk arrivals per tree at the slow corner before matching: $means"
set shift_matching {}
foreach clock {clk_fr clk_q} {
    set multiplexer [lindex [dict get $root $clock] end]
    set scan_pin [lindex [lmap iterm [$multiplexer getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] eq [output_net [lindex [dict get $scan_delays [$multiplexer getName]] end]] ? $iterm : [continue]}}] 0]
    set load_pin [get_pins [$multiplexer getName]/[[$scan_pin getMTerm] getName]]
    unset_dont_touch [$multiplexer getName]
    while {1} {
        set gap [expr {[dict get $means clk_ln] - [dict get $means $clock]}]
        if {$gap <= 0} break
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $load_pin \
            -buffer_name scan_${clock}_match -net_name scan_${clock}_match]
        set next [shift_means $sinks]
        if {abs([dict get $next clk_ln] - [dict get $next $clock]) >= $gap} {
            remove_buffers $buffer
            break
        }
        lappend shift_matching $buffer
        set means $next
    }
    set_dont_touch [$multiplexer getName]
}
if {[llength $shift_matching]} {
    set_dont_touch $shift_matching
}
puts "clock: [llength $shift_matching] delay buffers on scan_clk, mean arrivals per tree at the slow corner: [shift_means $sinks]"
set_dont_use $clock_cells

delete_clock [get_clocks scan_clk]
unset_case_analysis [get_ports $clock_port_name]

# port budgets that follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing cts_tree

# setup at the slow corner, hold at the fast one
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Setup repair after the tree also buffers nets on paths that met with room to spare; where the
# flow asks, those come out again (flow/link_bank/unbuffer.tcl).
remove_slack_buffers clock
# The kit's delay cells fall under the fractional-drive pattern of the cells to avoid, which
# keeps weak cells off crowded pins. One of them takes the place of several buffers in hold
# repair, so they may serve there.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    set_dont_use $::env(HOLD_DELAY_CELLS)
}
detailed_placement
check_placement -verbose

report_stage_timing cts
report_design_area
write_stage cts
report_clock_figures $::env(REPORT_DIR)/cts.clocks.txt
