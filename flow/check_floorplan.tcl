set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "check $name: pass ($detail)"
    } else {
        puts "check $name: FAIL ($detail)"
        incr failures
    }
}

proc layer_level {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc limit {key} {
    set channel [open $::env(LIMITS)]
    set text [read $channel]
    close $channel
    if {![regexp -line "^\\s*$key\\s*=\\s*\"(\\w+)\"" $text -> value]} {
        error "no $key in $::env(LIMITS)"
    }
    return $value
}

proc area_um2 {master} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

proc wanted {name} {
    return [expr {$name in $::env(CHECKS)}]
}

# pin layer of an edge: one layer for all, or pairs such as "west:M4 north:M5"
proc pin_layer {side} {
    foreach entry $::env(PIN_LAYER) {
        if {[string first : $entry] < 0} {
            return $entry
        }
        lassign [split $entry :] edge layer
        if {$edge eq $side} {
            return $layer
        }
    }
    return ""
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_block {inst} {
    return [string match BLOCK* [[$inst getMaster] getType]]
}

# root of a clock tree: the port or cell that drives it, through clock gates
proc clock_root {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach port [$net getBTerms] {
        return [$port getName]
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [clock_root [[$inst findITerm CLK] getNet]]
        }
        return [$inst getName]
    }
    return ""
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization at the floorplan, before scan and repair
if {[wanted utilization]} {
    set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            set cell_area [expr {$cell_area + [area_um2 [$inst getMaster]]}]
        }
    }
    set utilization [expr {100.0 * $cell_area / $core_area}]
    verdict utilization [expr {abs($utilization - 52.0) <= 1.5}] [format "%.1f%% of %.1f um2, target 52%%" $utilization $core_area]
}

# pins on their sides, signals on the pin layer and supplies on the top supply layer
if {[wanted pins]} {
    set wrong {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set side ""
                if {[$box xMin] == [$die xMin]} { set side west }
                if {[$box xMax] == [$die xMax]} { set side east }
                if {[$box yMin] == [$die yMin]} { set side south }
                if {[$box yMax] == [$die yMax]} { set side north }
                set layer [[$box getTechLayer] getName]
                if {[$port getSigType] in {POWER GROUND}} {
                    if {$layer ne [limit top_supply_layer]} {
                        lappend wrong "$name on $layer"
                    }
                    continue
                }
                foreach rule $::env(PIN_SIDES) {
                    lassign [split $rule :] edge pattern
                    if {[string match $pattern $name]} break
                }
                if {$side ne $edge || $layer ne [pin_layer $edge]} {
                    lappend wrong "$name on $layer at the [expr {$side eq {} ? {inside} : $side}] edge"
                }
            }
        }
    }
    verdict pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "[llength [$block getBTerms]] ports"}]
}

# routing layers of the flow, and wires of the layout
if {[wanted layers]} {
    lassign [split $::env(ROUTING_LAYERS) -] lowest highest
    set top_layer [limit top_layer]
    set high_wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[layer_level [[$shape getTechLayer] getName]] > [layer_level $top_layer]} {
                incr high_wires
            }
        }
    }
    verdict layers [expr {[layer_level $highest] <= [layer_level $top_layer] && [layer_level $lowest] <= [layer_level $highest] && $high_wires == 0}] \
        "routing $lowest to $highest, limit $top_layer, $high_wires wires above it"
}

# cells placed inside the core
if {[wanted core]} {
    set outside {}
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
    }
    verdict core [expr {![llength $outside]}] [string trim "[llength $outside] of [llength [$block getInsts]] cells outside the core [join [lrange $outside 0 4]]"]
    if {[wanted placed]} {
        verdict placed [expr {!$unplaced}] "$unplaced unplaced cells"
    }
}

# supplies
if {[wanted supplies]} {
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr loose
            }
        }
    }
    verdict supplies [expr {$loose == 0}] "$loose supply pins off their nets"
}

# scan chains, each traced back from its output
# Each step goes from a net to its driver: a scan flop continues at SI, a lockup latch at D,
# a buffer or inverter (repair also uses clock inverters) at its input, and a hardened
# partition from its scan output to its scan input. Where two neighbours in a chain hang on
# different clock trees, a lockup latch must stand between them.
proc trace_chain {block output input} {
    set chained 0
    set partitions {}
    set faults {}
    set visited {}
    set downstream ""
    set latch 0
    if {[$block findBTerm $output] eq "NULL" || [$block findBTerm $input] eq "NULL"} {
        return [list "no port $output or $input" 0 {} {}]
    }
    set net [[$block findBTerm $output] getNet]
    set reached ""
    while {$net ne "NULL"} {
        if {[[$block findBTerm $input] getNet] eq $net} {
            set reached $input
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [dict exists $visited [$driver getName]]} break
        dict set visited [$driver getName] 1
        set kind [[$driver getMaster] getName]
        set launch ""
        if {[string match SDF* $kind]} {
            incr chained
            set launch [clock_root [[$driver findITerm CLK] getNet]]
            set capture $launch
            set net [[$driver findITerm SI] getNet]
        } elseif {[info exists ::env(PARTITION)] && $kind eq $::env(PARTITION)} {
            lappend partitions [$driver getName]
            set launch [clock_root [[$driver findITerm $::env(PARTITION_SCAN_OUT_CLOCK)] getNet]]
            set capture [clock_root [[$driver findITerm $::env(PARTITION_SCAN_IN_CLOCK)] getNet]]
            set net [[$driver findITerm scan_in] getNet]
        } elseif {[regexp {^DLL} $kind]} {
            set latch 1
            set net [[$driver findITerm D] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $kind]} {
            set net [[$driver findITerm A] getNet]
        } else {
            set reached "[$driver getName], a $kind"
            break
        }
        if {$launch ne ""} {
            if {$downstream ne "" && $launch ne $downstream && !$latch} {
                lappend faults [$driver getName]
            }
            set downstream $capture
            set latch 0
        }
    }
    return [list $reached $chained $partitions $faults]
}

if {[wanted chain]} {
    set flops 0
    set plain 0
    foreach inst [$block getInsts] {
        set kind [[$inst getMaster] getName]
        if {[string match SDF* $kind]} { incr flops }
        if {[regexp {^DFF} $kind]} { incr plain }
    }
    set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 0}]
    if {$chains == 0} {
        lassign [trace_chain $block scan_out scan_in] reached chained partitions faults
        verdict chain [expr {$reached eq "scan_in" && $chained == $flops && $plain == 0 && $flops > 0 && ![llength $faults]}] \
            "scan_out back to $reached through $chained of $flops scan flops, $plain flops without scan, [llength $faults] clock changes without a lockup latch"
    } else {
        # chain k runs through the partition that ends in k, and all chains hold every flop
        set chained_all 0
        set wrong {}
        for {set index 0} {$index < $chains} {incr index} {
            lassign [trace_chain $block scan_out\[$index\] scan_in\[$index\]] reached chained partitions faults
            incr chained_all $chained
            if {$reached ne "scan_in\[$index\]"} {
                lappend wrong "chain $index stops at $reached"
            }
            if {[llength $partitions] != 1 || ![regexp "_${index}\$" [lindex $partitions 0]]} {
                lappend wrong "chain $index passes [expr {[llength $partitions] ? [join $partitions] : {no partition}}]"
            }
            if {[llength $faults]} {
                lappend wrong "chain $index changes clock without a lockup latch at [join [lrange $faults 0 2]]"
            }
        }
        if {$chained_all != $flops || $plain > 0 || $flops == 0} {
            lappend wrong "$chained_all of $flops scan flops on the chains, $plain flops without scan"
        }
        verdict chain [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "$chains chains through $chained_all scan flops and their partitions"}]
    }
}

# blocks: placed, never turned by 90 degrees, in the orientations allowed for their kind,
# and clear of each other
# Memories named in PAIRED_MACROS face each other's pin edge across a channel of
# PAIR_CHANNEL um, and show their read data (the lower part of the pin edge in R0) to the
# middle of the core: R0 or MY in its north half, R180 or MX in its south half.
if {[wanted macros]} {
    set wrong {}
    set blocks {}
    foreach inst [$block getInsts] {
        if {[is_block $inst]} {
            lappend blocks $inst
        }
    }
    set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
    foreach inst $blocks {
        set name [$inst getName]
        set kind [[$inst getMaster] getName]
        set orient [$inst getOrient]
        if {![$inst isPlaced]} {
            lappend wrong "$name unplaced"
            continue
        }
        set allowed {}
        foreach entry $::env(MACRO_ORIENTS) {
            lassign [split $entry :] master orients
            if {$master eq $kind} {
                set allowed [split $orients ,]
            }
        }
        if {[string match *R90 $orient] || [string match *R270 $orient] || $orient ni $allowed} {
            lappend wrong "$name $orient"
        }
        set box [$inst getBBox]
        foreach other $blocks {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend wrong "$name overlaps [$other getName]"
            }
        }
        if {$kind in $::env(PAIRED_MACROS)} {
            set north [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle}]
            if {$orient ni [expr {$north ? {R0 MY} : {R180 MX}}]} {
                lappend wrong "$name $orient turns its read data away from the middle"
            }
            set pins_west [expr {$orient in {R0 MX}}]
            set facing 0
            foreach other $blocks {
                if {$other eq $inst || [[$other getMaster] getName] ne $kind} continue
                set other_box [$other getBBox]
                set gap [microns [expr {$pins_west ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]]
                set other_west [expr {[$other getOrient] in {R0 MX}}]
                if {[$other_box yMin] == [$box yMin] && $other_west != $pins_west && abs($gap - $::env(PAIR_CHANNEL)) < 0.1} {
                    set facing 1
                }
            }
            if {!$facing} {
                lappend wrong "$name has no pair across a $::env(PAIR_CHANNEL) um channel"
            }
        }
    }
    verdict macros [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "[llength $blocks] blocks"}]
}

# keep-outs: no cell within KEEP_OUT um of a memory's sides without pins, and none between
# the stacked partitions, whose channels are at most MAX_CHANNEL um, but for buffers in the
# channel that carries CLOCK_PORT
proc overlaps {inst x0 y0 x1 y1} {
    set box [$inst getBBox]
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

if {[wanted keepouts]} {
    set micron [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(KEEP_OUT) * $micron)}]
    set boxes {}
    set partitions {}
    foreach inst [$block getInsts] {
        if {![is_block $inst]} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
            lappend partitions $inst
            continue
        }
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        if {[$inst getOrient] in {R0 MX}} {
            set x0 [$box xMin]
        } else {
            set x1 [$box xMax]
        }
        lappend boxes [list "beside [$inst getName]" $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}] {}]
    }
    set wrong {}
    set clock_y [expr {([[[$block findBTerm $::env(CLOCK_PORT)] getBBox] yMin] + [[[$block findBTerm $::env(CLOCK_PORT)] getBBox] yMax]) / 2}]
    set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
    foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
        set low [[$lower getBBox] yMax]
        set high [[$upper getBBox] yMin]
        if {[microns [expr {$high - $low}]] > $::env(MAX_CHANNEL)} {
            lappend wrong "[format %.2f [microns [expr {$high - $low}]]] um between [$lower getName] and [$upper getName]"
        }
        set allowed [expr {$clock_y >= $low && $clock_y <= $high ? {^(BUF|INV|CKINV|HB)} : {^$}}]
        lappend boxes [list "between [$lower getName] and [$upper getName]" [[$lower getBBox] xMin] $low [[$lower getBBox] xMax] $high $allowed]
    }
    set inside 0
    foreach inst [$block getInsts] {
        if {[is_block $inst] || [[$inst getMaster] getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
        foreach box $boxes {
            lassign $box where x0 y0 x1 y1 allowed
            if {[overlaps $inst $x0 $y0 $x1 $y1] && ($allowed eq "" || ![regexp $allowed [[$inst getMaster] getName]])} {
                incr inside
                if {[llength $wrong] < 5} {
                    lappend wrong "[$inst getName] $where"
                }
            }
        }
    }
    verdict keepouts [expr {![llength $wrong]}] [expr {[llength $wrong] ? "$inside cells inside, [join $wrong {, }]" : "[llength $boxes] keep-outs clear"}]
}

# ports of the lanes: receive words on the west edge opposite their lane, transmit words on
# the east edge in bands from the north, lane 0 first, and the clock port between the
# middle lanes
if {[wanted lanes]} {
    set wrong {}
    set partitions {}
    foreach inst [$block getInsts] {
        if {[is_block $inst] && [[$inst getMaster] getName] eq $::env(PARTITION)} {
            regexp {([0-9]+)$} [$inst getName] -> index
            dict set partitions $index $inst
        }
    }
    set count [dict size $partitions]
    set band [expr {double([$core dy]) / $count}]
    foreach port [$block getBTerms] {
        set name [$port getName]
        set box [$port getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[regexp "^$::env(LANE_WEST_PORTS)(\\d+)" $name -> index]} {
            set lane [dict get $partitions $index]
            if {[$box xMin] != [$die xMin] || $y < [[$lane getBBox] yMin] || $y > [[$lane getBBox] yMax]} {
                lappend wrong "$name not opposite [$lane getName]"
            }
        } elseif {[regexp "^$::env(LANE_EAST_PORTS)(\\d+)" $name -> index]} {
            set top [expr {[$core yMax] - $index * $band}]
            if {[$box xMax] != [$die xMax] || $y > $top || $y < $top - $band} {
                lappend wrong "$name outside band $index of the east edge"
            }
        } elseif {$name eq $::env(CLOCK_PORT)} {
            set upper [dict get $partitions [expr {$count / 2 - 1}]]
            set lower [dict get $partitions [expr {$count / 2}]]
            if {[$box xMin] != [$die xMin] || $y < [[$lower getBBox] yMax] || $y > [[$upper getBBox] yMin]} {
                lappend wrong "$name not between [$upper getName] and [$lower getName]"
            }
        }
    }
    verdict lanes [expr {![llength $wrong] && $count > 0}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "$count lanes and their ports"}]
}

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
