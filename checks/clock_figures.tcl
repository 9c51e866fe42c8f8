set flat_load_only 1
source checks/flat_timing.tcl

# Arrivals are nominal, so the derates of the constraints come off.
unset_timing_derate

set insertion_limits $::env(CLOCK_INSERTION_LIMITS)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set crossing_limit $::env(CLOCK_CROSSING_LIMIT)
set clocks [dict keys $insertion_limits]

# first rising edge of each clock
with_output_to_variable text {report_clock_properties}
foreach clock $clocks {
    if {![regexp -line "^$clock\\s+\\S+\\s+(\\S+)" $text -> edge]} {
        puts "clock figures: no waveform for $clock"
        exit 1
    }
    dict set rise_edge $clock $edge
}

# The divider flops are the sources of the divided clocks, not sinks of a tree.
set dividers {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend dividers [get_full_name $pin]
        }
    }
}

# arrival of each clock's rising edge at its register clock pins
# The timer's early and late arrivals differ by up to 30 ps even with the derates off, as it
# takes smaller loads for the early ones, so each sink counts at the middle of the two, as the
# port budgets of the constraints do.
set arrival {}
set kind {}
set spread 0.0
set unmeasured {}
foreach clock $clocks {
    dict set arrival $clock {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {$name in $dividers} continue
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
            lappend unmeasured $name
            continue
        }
        dict set arrival $clock $name [expr {($early + $late) / 2.0 - [dict get $rise_edge $clock]}]
        set spread [expr {max($spread, $late - $early)}]
        set cell [get_property $pin instance]
        dict set clock_pin [get_full_name $cell] $clock $name
        set copy [lindex [split $name /] 0]
        if {$copy in $copies} {
            dict set kind $name $copy
        } elseif {[get_property $cell is_memory]} {
            dict set kind $name memory
        } else {
            dict set kind $name top
        }
    }
}
set registers [llength [all_registers -edge_triggered -clock_pins]]
set measured [tcl::mathop::+ {*}[lmap clock $clocks {dict size [dict get $arrival $clock]}]]
if {$measured + [llength $unmeasured] + [llength $dividers] != $registers} {
    lappend problems "$registers register clock pins, but $measured measured, [llength $unmeasured] without arrival\
        and [llength $dividers] dividers"
}
if {[llength $unmeasured]} {
    lappend problems "no rising arrival at [llength $unmeasured] pins, among them [lrange $unmeasured 0 4]"
}

# insertion and skew per clock
set figures [list $annotation_line]
set clock_rows {}
set copy_rows {}
foreach clock $clocks {
    set groups {}
    dict for {pin time} [dict get $arrival $clock] {
        dict lappend groups all $time
        dict lappend groups [dict get $kind $pin] $time
        if {[dict get $kind $pin] in $copies} {
            dict lappend groups partitions $time
        }
    }
    if {![dict exists $groups all]} {
        lappend problems "$clock reaches no register"
        continue
    }
    dict for {group times} $groups {
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set span $group [list [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high]
    }
    lassign [dict get $span all] sinks low mean high
    set skew [expr {$high - $low}]
    set limit [dict get $insertion_limits $clock]
    lappend figures [format "clock insertion %s %s %.1f ps limit %s %s" $clock $corner $mean $limit [expr {$mean > $limit ? "FAIL" : "pass"}]]
    lappend figures [format "clock skew %s %s %.1f ps limit %s %s" $clock $corner $skew $skew_limit [expr {$skew > $skew_limit ? "FAIL" : "pass"}]]
    if {$mean > $limit} {
        lappend problems [format "%s insertion %.1f ps over %s ps" $clock $mean $limit]
    }
    if {$skew > $skew_limit} {
        lappend problems [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
    }
    foreach group [concat all top memory partitions $copies] {
        if {![dict exists $groups $group]} continue
        lassign [dict get $span $group] count low mean high
        set row [format "%-7s %-11s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group $count $low $mean $high [expr {$high - $low}]]
        if {$group in $copies} {
            lappend copy_rows $row
        } else {
            lappend clock_rows $row
        }
    }
    unset span
}

# crossings
# Every endpoint of a path from one clock to another is found by its worst path, and every
# register of the launch clock in its fan-in makes a pair with its capture register, so all
# register pairs between the clocks are covered. Ports, latches and the dividers make no pairs
# and count as others.
set path_cap 1000000
set crossings {}
set crossing_rows {}
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} continue
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count $path_cap -endpoint_path_count 1]
        if {[llength $paths] >= $path_cap} {
            lappend problems "$launch to $capture has more than $path_cap endpoints"
        }
        set pairs 0
        set endpoints 0
        set others 0
        set worst {}
        foreach path $paths {
            set endpoint [get_property $path endpoint]
            if {[catch {get_full_name [get_property $endpoint instance]} cell] || ![dict exists $clock_pin $cell $capture]} {
                incr others
                continue
            }
            set capture_pin [dict get $clock_pin $cell $capture]
            set capture_time [dict get $arrival $capture $capture_pin]
            set endpoint_worst {}
            foreach start [get_fanin -to $endpoint -startpoints_only] {
                set name [get_full_name $start]
                if {![dict exists $arrival $launch $name]} continue
                incr pairs
                set skew [expr {$capture_time - [dict get $arrival $launch $name]}]
                if {![llength $endpoint_worst] || abs($skew) > abs([lindex $endpoint_worst 0])} {
                    set endpoint_worst [list $skew $launch $capture $name $capture_pin]
                }
            }
            if {![llength $endpoint_worst]} continue
            incr endpoints
            lappend crossings $endpoint_worst
            if {![llength $worst] || abs([lindex $endpoint_worst 0]) > abs([lindex $worst 0])} {
                set worst $endpoint_worst
            }
        }
        if {![llength $worst]} {
            lappend crossing_rows [format "%-7s %-7s %8d %9d %8d %8s" $launch $capture 0 0 $others -]
            lappend figures [format "clock crossing %s %s %s none" $launch $capture $corner]
            continue
        }
        set skew [expr {abs([lindex $worst 0])}]
        lappend crossing_rows [format "%-7s %-7s %8d %9d %8d %8.1f" $launch $capture $pairs $endpoints $others [lindex $worst 0]]
        lappend figures [format "clock crossing %s %s %s %.1f ps limit %s %s %d pairs" $launch $capture $corner \
            $skew $crossing_limit [expr {$skew > $crossing_limit ? "FAIL" : "pass"}] $pairs]
        if {$skew > $crossing_limit} {
            lappend problems [format "%s to %s skew %.1f ps over %s ps at %s -> %s" $launch $capture $skew $crossing_limit \
                [lindex $worst 3] [lindex $worst 4]]
        }
    }
}

if {![llength $crossings]} {
    lappend problems "no register pair between two clocks"
}

# report
set channel [open $::env(CLOCK_REPORT) w]
puts $channel "clock arrivals of $top, flat with [llength $copies] copies of $partition, $corner corner, no derates"
puts $channel "rising edge from the clk_ln port, ps; each sink at the middle of its early and late arrival (at most [format %.1f $spread] ps apart)\n"
puts $channel [join $figures \n]
puts $channel "\nper clock, divider flops left out ([llength $dividers])"
puts $channel [format "%-7s %-11s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
puts $channel [join $clock_rows \n]
puts $channel "\nper partition copy"
puts $channel [format "%-7s %-11s %6s %8s %8s %8s %8s" clock copy count min mean max skew]
puts $channel [join $copy_rows \n]
puts $channel "\ncrossings, capture minus launch at the worst launch register of each capture pin"
puts $channel [format "%-7s %-7s %8s %9s %8s %8s" launch capture pairs endpoints others worst]
puts $channel [join $crossing_rows \n]
puts $channel "\n20 worst crossings, one per capture pin"
foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $crossings {linsert $entry 0 [expr {abs([lindex $entry 0])}]}]] 0 19] {
    lassign $entry size skew launch capture start end
    puts $channel [format "%7.1f  %-6s -> %-6s  %s -> %s" $skew $launch $capture $start $end]
}
close $channel

# verdict
puts ""
puts [join $figures \n]
foreach problem $problems {
    puts "clock problem $corner: $problem"
}
if {[llength $problems]} {
    puts "clock figures $corner FAIL"
    exit 1
}
puts "clock figures $corner PASS"
