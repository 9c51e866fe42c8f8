# timing views read back against the netlist and constraints they were written from
set top $::env(VIEW_TOP)
set problems 0

proc problem {text} {
    puts "liberty problem: $text"
    incr ::problems
}

proc names {objects} {
    lmap object $objects { get_full_name $object }
}

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_verilog $::env(VIEW_NETLIST)
link_design $top
read_sdc $::env(VIEW_SDC)

# what the model must carry
# Every port needs a pin of the same direction. Clock ports must be clock pins, and a clock
# generated on an output port needs an arc from the clock port that feeds it. A port that
# the constraints time needs at least one arc.
set clock_ports {}
set clocked_outputs {}
foreach clock [all_clocks] {
    foreach port [get_ports -quiet [names [get_property $clock sources]]] {
        if {[get_property $port direction] eq "input"} {
            dict set clock_ports [get_full_name $port] 1
        } else {
            dict lappend clocked_outputs [get_full_name $port] [get_name $clock]
        }
    }
}

# Port slacks read 0 until the timing is brought up to date.
report_tns
set ports {}
set forwarded {}
set timed {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    dict set ports $name [get_property $port direction]
    if {[dict exists $clocked_outputs $name]} {
        set feeds {}
        foreach start [get_fanin -to $port -startpoints_only -flat] {
            if {[dict exists $clock_ports [get_full_name $start]]} {
                lappend feeds [get_full_name $start]
            }
        }
        if {![llength $feeds]} {
            problem "$name carries [dict get $clocked_outputs $name], which no clock port feeds"
        }
        dict set forwarded $name $feeds
    } elseif {![dict exists $clock_ports $name] && [sta::pin_sim_logic_value [sta::get_port_pin $port]] eq "X"} {
        foreach side {max min} {
            if {[get_property $port slack_$side] ne "INF"} {
                dict set timed $name 1
            }
        }
    }
}
if {![dict size $ports]} {
    problem "$top has no ports"
}
puts "liberty expects [dict size $ports] ports, [dict size $clock_ports] clock ports,\
    [dict size $forwarded] forwarded clocks and [dict size $timed] timed ports"

# each view
foreach model $::env(VIEW_MODELS) {
    set before $problems
    set known [names [get_libs *]]
    if {[catch {read_liberty $model} message]} {
        problem "$model does not read: $message"
        continue
    }
    set library [lindex [lmap name [names [get_libs *]] { expr {$name in $known ? [continue] : $name} }] 0]
    set cell [get_lib_cells -quiet $library/$top]
    if {![llength $cell]} {
        problem "$model has no cell $top"
        continue
    }

    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus]} continue
        dict set pins [get_name $pin] [list [get_property $pin direction] [get_property $pin is_clock]]
    }

    set arcs 0
    set arcs_at {}
    set combinational {}
    foreach arc_set [lindex [get_timing_edges -of_objects $cell] 0] {
        incr arcs
        set from [$arc_set from]
        set to [get_name [$arc_set to]]
        dict incr arcs_at $to
        if {$from ne "NULL"} {
            dict incr arcs_at [get_name $from]
            if {[$arc_set role] eq "combinational"} {
                dict set combinational [get_name $from],$to 1
            }
        }
    }
    puts "liberty [file tail $model]: [dict size $pins] pins, $arcs arc sets"

    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            problem "$model has no pin $name"
            continue
        }
        lassign [dict get $pins $name] pin_direction is_clock
        if {$pin_direction ne $direction} {
            problem "$model has $name as $pin_direction, the netlist as $direction"
        }
        if {([dict exists $clock_ports $name] || [dict exists $forwarded $name]) && !$is_clock} {
            problem "$model has $name as no clock pin"
        }
        if {[dict exists $timed $name] && ![dict exists $arcs_at $name]} {
            problem "$model has no arc at $name, which the constraints time"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $ports $name]} {
            problem "$model has $name, which the netlist lacks"
        }
    }
    dict for {name feeds} $forwarded {
        foreach source $feeds {
            if {![dict exists $combinational $source,$name]} {
                problem "$model has no arc from $source to the forwarded clock $name"
            }
        }
    }
    puts "liberty [file tail $model]: [expr {$problems == $before ? "PASS" : "FAIL"}]"
}

if {$problems} {
    puts "LIBERTY VIEWS FAIL"
    exit 1
}
puts "LIBERTY VIEWS PASS"
