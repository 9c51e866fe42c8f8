# clock arrival figures of the top
# Arrivals are nominal, so the derates must be off while these run. The flops inside a
# partition count with their pin's arrival plus the partition's own tree, which its timing
# view gives as clock tree path delays over the slew at the pin.

# {pin {min {slews delays} max {slews delays}}}, from a partition's Liberty view
proc block_tree_delays {library} {
    set channel [open $library]
    set templates {scalar {0}}
    set delays {}
    set template ""
    set pin ""
    set kind ""
    while {[gets $channel line] >= 0} {
        if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
            continue
        }
        if {$template ne "" && [regexp {index_1\s*\(\s*"([^"]*)"} $line -> index]} {
            dict set templates $template [split $index ,]
            set template ""
            continue
        }
        if {[regexp {^\s*pin\("(\w+)"\)} $line -> pin]} {
            set kind ""
            continue
        }
        if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} {
            continue
        }
        if {$kind ne "" && [regexp {cell_rise\((\w+)\)} $line -> table]} {
            gets $channel line
            regexp {values\s*\(\s*"([^"]*)"} $line -> values
            dict set delays $pin $kind [list [dict get $templates $table] [split $values ,]]
            set kind ""
        }
    }
    close $channel
    return $delays
}

# linear in the slew, held at the ends of the table
proc table_value {table slew} {
    lassign $table slews values
    if {$slew <= [lindex $slews 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $slews]} {incr i} {
        set x1 [lindex $slews $i]
        if {$slew <= $x1} {
            set x0 [lindex $slews [expr {$i - 1}]]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

proc partition_library {corner} {
    set name $::env(DESIGN_PARTITION)_$corner.lib
    foreach library $::env(LIB_FILES_[string toupper $corner]) {
        if {[file tail $library] eq $name} {
            return $library
        }
    }
    error "clock figures: no $name among the $corner libraries"
}

# early and late arrival of a clock's rising edge at a pin, at one corner; empty where the
# clock does not reach the pin, as at the other clock pin of a partition
proc edge_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

# {clock {pin {ss {early late} ff {early late}}}} over the registers, memories and partitions
proc clock_arrivals {clocks} {
    global block_trees
    if {![info exists block_trees]} {
        foreach corner {ss ff} {
            dict set block_trees $corner [block_tree_delays [partition_library $corner]]
        }
    }
    set partitions [lmap cell [get_cells -filter "ref_name == $::env(DESIGN_PARTITION)"] {get_full_name $cell}]

    # the divider flops are sources of clocks, not sinks
    set dividers {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} continue
        foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only] {
            lappend dividers [get_full_name $pin]
        }
    }

    set arrivals {}
    foreach clock $clocks {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            if {$name in $dividers} continue
            set inside [expr {[file dirname $name] in $partitions}]
            foreach corner {ss ff} side {max min} {
                set times [edge_arrival $pin $clock $corner]
                if {![llength $times]} break
                lassign $times early late
                if {$inside} {
                    set trees [dict get $block_trees $corner [file tail $name]]
                    set slew [get_property $pin slew_${side}_rise]
                    set early [expr {$early + [table_value [dict get $trees min] $slew]}]
                    set late [expr {$late + [table_value [dict get $trees max] $slew]}]
                }
                dict set arrivals $clock $name $corner [list $early $late]
            }
        }
    }
    return $arrivals
}

# mean arrival of one clock at a corner, each sink at the middle of its span
proc mean_arrival {arrivals clock corner} {
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $arrivals $clock] {
        set sum [expr {$sum + [tcl::mathop::+ {*}[dict get $corners $corner]] / 2.0}]
        incr count
    }
    return [expr {$sum / $count}]
}

# earliest and latest arrival; with top set, the partitions are left out
proc arrival_span {arrivals clock corner {top 0}} {
    set partitions [lmap cell [get_cells -filter "ref_name == $::env(DESIGN_PARTITION)"] {get_full_name $cell}]
    set low 1e30
    set high -1e30
    dict for {pin corners} [dict get $arrivals $clock] {
        if {$top && [file dirname $pin] in $partitions} continue
        lassign [dict get $corners $corner] early late
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
    }
    return [list $low $high]
}

# insertion and skew per clock, partitions apart, the lane pins' clk_ln against clk_fr,
# the worst skew over paths between the clocks, and the transmit registers against their
# port budget
proc report_clock_figures {file} {
    unset_timing_derate
    set clocks {clk_ln clk_fr clk_q}
    set arrivals [clock_arrivals $clocks]
    set channel [open $file w]

    puts $channel "insertion, ps (nominal; partition flops by their timing view)"
    puts $channel [format "%-7s %-5s %8s %8s %8s %8s %8s" clock corner min mean max skew "top only"]
    foreach clock $clocks {
        foreach corner {ss ff} {
            lassign [arrival_span $arrivals $clock $corner] low high
            set top [arrival_span $arrivals $clock $corner 1]
            set top_skew [expr {[lindex $top 1] - [lindex $top 0]}]
            puts $channel [format "%-7s %-5s %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner $low \
                [mean_arrival $arrivals $clock $corner] $high [expr {$high - $low}] $top_skew]
        }
    }

    puts $channel "\narrival per unit at the slow corner, ps"
    puts $channel [format "%-7s %-16s %6s %8s %8s %8s" clock unit sinks min mean max]
    foreach clock $clocks {
        set units {}
        dict for {pin corners} [dict get $arrivals $clock] {
            regexp {^[^./]+} $pin unit
            dict lappend units $unit [dict get $corners ss]
        }
        foreach unit [lsort -dictionary [dict keys $units]] {
            set spans [dict get $units $unit]
            set low [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
            set high [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
            set mean [expr {[tcl::mathop::+ {*}[lmap span $spans {expr {([lindex $span 0] + [lindex $span 1]) / 2.0}}]] / [llength $spans]}]
            puts $channel [format "%-7s %-16s %6d %8.1f %8.1f %8.1f" $clock $unit [llength $spans] $low $mean $high]
        }
    }

    puts $channel "\npartition pins: clk_ln minus clk_fr, ps"
    foreach lane [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(DESIGN_PARTITION)"] {get_full_name $cell}]] {
        set row [format "%-10s" $lane]
        foreach corner {ss ff} {
            set ln [tcl::mathop::+ {*}[dict get $arrivals clk_ln $lane/clk_ln $corner]]
            set fr [tcl::mathop::+ {*}[dict get $arrivals clk_fr $lane/clk_fr $corner]]
            append row [format " %s %6.1f" $corner [expr {($ln - $fr) / 2.0}]]
        }
        puts $channel $row
    }

    set clock_pins {}
    dict for {clock pins} $arrivals {
        foreach pin [dict keys $pins] {
            dict set clock_pins $clock [file dirname $pin] $pin
        }
    }
    puts $channel "\nworst skew between the clocks over crossing paths, launch minus capture, ps"
    foreach corner {ss ff} delay {max min} {
        foreach from $clocks {
            foreach to $clocks {
                if {$from eq $to} continue
                set worst {}
                foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
                    set clock_pin [get_property $path endpoint_clock_pin]
                    if {![llength $clock_pin]} continue
                    set source [file dirname [get_full_name [get_property $path startpoint]]]
                    set capture [get_full_name $clock_pin]
                    if {![dict exists $clock_pins $from $source] || ![dict exists $arrivals $to $capture]} continue
                    set launch [dict get $clock_pins $from $source]
                    set skew [expr {([tcl::mathop::+ {*}[dict get $arrivals $from $launch $corner]] - \
                        [tcl::mathop::+ {*}[dict get $arrivals $to $capture $corner]]) / 2.0}]
                    lappend worst [list $skew $launch $capture]
                }
                set worst [lsort -real -index 0 $worst]
                set count [llength $worst]
                if {$count > 4} {
                    set worst [concat [lrange $worst 0 1] [lrange $worst end-1 end]]
                }
                foreach entry $worst {
                    lassign $entry skew launch capture
                    puts $channel [format "%-3s %-6s -> %-6s %7.1f  %s -> %s  (%d pairs)" $corner $from $to $skew $launch $capture $count]
                }
            }
        }
    }
    close $channel
}
