# transmit words against the clock at the clk_ln pin
# Read before the tree is declared built, the constraints put the port delays on the edge at
# the clk_ln pin instead of the registers' mean arrival. The transmit words then get what the
# link partner sees: insertion delay, clock to output and the output buffer, within the
# period less the output delay and uncertainty.
source flow/common/setup.tcl

read_libraries
read_db $::env(BUDGET_DB)
set ::clock_tree_built 0
read_sdc $::env(BUDGET_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $::env(BUDGET_SPEF)
}

set ports [get_ports tx_data_*]
if {[llength $ports] != 512} {
    error "transmit budget: [llength $ports] transmit pins, 512 expected"
}

set report $::env(BUDGET_REPORT)
file mkdir [file dirname $report]
report_checks -to $ports -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -to $ports -path_delay min -corner ff >> $report

# one figure a line, for the record
set failed 0
foreach {corner kind} {ss max ff min} {
    set paths [find_timing_paths -to $ports -path_delay $kind -corner $corner -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] != 512} {
        error "transmit budget: [llength $paths] timed transmit pins at $corner, 512 expected"
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set start [get_property $worst startpoint]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $start}
    if {![regexp {\(clk_ln \^\) r (\S+):(\S+)} $text -> early late]} {
        error "transmit budget: no clk_ln arrival at [get_full_name $start]"
    }
    set insertion [expr {$kind eq "max" ? $late : $early}]
    set arrival [expr {[get_property $worst arrival]}]
    set misses [llength [lmap path $paths {expr {[get_property $path slack] < 0 ? 1 : [continue]}}]]
    puts [format "transmit %s %s: worst slack %.1f ps, clock at the register %.1f ps, data at the pin %.1f ps, %d of 512 pins miss" \
        [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack $insertion $arrival $misses]
    if {$misses} {
        set failed 1
    }
}
if {$failed} {
    puts "TRANSMIT BUDGET FAIL"
    exit 1
}
puts "TRANSMIT BUDGET PASS"
