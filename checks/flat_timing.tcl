set top $::env(DESIGN_TOP)
set partition $::env(DESIGN_PARTITION)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set problems {}

# inputs
foreach name {FLAT_LIBS FLAT_PARTITION_NETLIST FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC} {
    if {![llength $::env($name)]} {
        puts "flat: $name names no file"
        exit 1
    }
    foreach file $::env($name) {
        if {![file readable $file]} {
            puts "flat: missing input $file ($name)"
            exit 1
        }
    }
}

# libraries and netlists
# The partition's own Liberty view is not read, so its cells link from the netlist only.
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes $top]} {
    puts "flat: $top did not link"
    exit 1
}
with_output_to_variable units {report_units}
if {![regexp {time\s+1ps} $units]} {
    puts "flat: time unit is not 1 ps"
    exit 1
}

# parasitics, the top and every copy of the partition
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
if {![llength $copies]} {
    puts "flat: no instance of $partition in $top"
    exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}

# Extraction writes no parasitics for a net that has a driver and no load (unused adder and
# memory outputs), so such drivers are counted apart and not held against the annotation.
# The adders' carry outputs also drive their sum outputs inside the cell, which is no load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set dangling 0
set partial -1
set list ""
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
        set list none
    } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
        set list partial
    } elseif {$list ne "" && [llength $line] == 1} {
        set pin [get_pins [string map {[ {\[} ] {\]}} $line]]
        set cell [get_full_name [get_property $pin instance]]
        set loads [lsearch -all -inline -not [lmap reached [get_fanout -from $pin -pin_levels 1 -trace_arcs all] {
            file dirname [get_full_name $reached]}] $cell]
        if {$list eq "none" && ![llength $loads]} {
            incr dangling
        } else {
            lappend missing [expr {$list eq "none" ? [string trim $line] : "[string trim $line] (in part)"}]
        }
    }
}
if {![info exists count] || $partial < 0} {
    lappend problems "annotation report has no driver counts"
}
if {[llength $missing]} {
    lappend problems "[llength $missing] drivers lack parasitics: [join [lrange $missing 0 4] {, }]"
}
set annotation_line "flat annotation $mode $corner [llength $missing] unannotated drivers, $dangling without load"

# constraints
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
# The forwarded clocks' ports are where their clocks start, which the timer leaves out of
# output delays, so they do not count as unconstrained.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
with_output_to_variable gaps {check_setup -unconstrained_endpoints -no_clock -verbose}
set heading ""
set names {}
foreach line [concat [split $gaps \n] [list "Warning: end"]] {
    if {[regexp {^Warning: There (is|are) [0-9]+ (.*)$} $line -> verb what] || $line eq "Warning: end"} {
        if {[llength $names]} {
            lappend problems "constraints: [llength $names] $heading: [join [lrange $names 0 4] {, }]"
        }
        set heading [expr {$line eq "Warning: end" ? "" : $what}]
        set names {}
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
        if {$name ni $clock_ports} {
            lappend names $name
        }
    } elseif {[string trim $line] ne ""} {
        lappend problems "constraints: $line"
    }
}
set gaps [join [lmap problem $problems {expr {[string match "constraints:*" $problem] ? $problem : [continue]}}] \n]

# The clock figures stop here and take the same design.
if {[info exists flat_load_only]} {
    return
}

# figures
# Setup is judged at the slow corner only, hold at every corner.
set kinds [expr {$corner eq "ss" ? {setup hold} : {hold}}]
set figures [list $annotation_line]
foreach kind $kinds {
    set delay [dict get {setup max hold min} $kind]
    set violators {}
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path slack] < 0} {
            dict set violators [get_full_name [get_property $path endpoint]] 1
        }
    }
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        lappend problems "no $kind slack"
        continue
    }
    lappend figures [format "flat %s %s %s %.3f ns %d endpoints" $kind $mode $corner [expr {$worst / 1000.0}] [dict size $violators]]
    lappend figures [format "flat %s_tns %s %s %.3f ns" $kind $mode $corner [expr {$total / 1000.0}]]
    if {$worst < 0} {
        lappend problems [format "%s slack %.1f ps on %d endpoints" $kind $worst [dict size $violators]]
    }
}

# report
set channel [open $::env(FLAT_REPORT) w]
puts $channel "flat timing of $top with [llength $copies] copies of $partition as netlist, $mode mode, $corner corner\n"
puts $channel [join $figures \n]
puts $channel "\nparasitics\n[string trim [lindex [split $annotation \n] 0]]\n$dangling of these drive no load"
puts $channel "\nconstraint check\n[expr {$gaps eq "" ? "no unclocked register pins and no unconstrained endpoints" : $gaps}]"
foreach kind $kinds {
    set delay [dict get {setup max hold min} $kind]
    with_output_to_variable text {report_checks -path_delay $delay -group_path_count 1 -format end -digits 1}
    puts $channel "\n$kind, worst path per group\n$text"

    # five worst endpoints over all groups
    set paths [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1]
    set paths [lrange [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 4]
    set endpoints [lmap entry $paths {get_property [lindex $entry 1] endpoint}]
    set text ""
    if {[llength $endpoints]} {
        with_output_to_variable text {report_checks -path_delay $delay -to $endpoints -group_path_count 5 \
            -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
    }
    if {![regexp {slack \(} $text]} {
        lappend problems "no $kind paths to report"
    }
    puts $channel "\n$kind, five worst paths\n$text"
}
close $channel

# verdict
puts ""
puts [join $figures \n]
foreach problem $problems {
    puts "flat problem $mode $corner: $problem"
}
if {[llength $problems]} {
    puts "flat $mode $corner FAIL"
    exit 1
}
puts "flat $mode $corner PASS"
