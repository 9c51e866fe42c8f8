source flow/common/setup.tcl

read_stage place

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# port buffers
# Placement gives no buffer to an input that its constraints hold constant (scan_en).
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_name $port]] getNet]
    set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} continue
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
        -buffer_name [$net getName]_port -net_name [$net getName]_port
}

# The platform's clock wire value (51 ohm/um) is above that of every routing layer. The trunks
# run on M4 and M5 at about 20 ohm/um, and the platform value would build a deeper tree.
set_wire_rc -clock -layer M5

# trees
# The top adds its own tree ahead of both clock ports, so the lane keeps its insertion small.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
    -max_skew $::env(CLOCK_MAX_SKEW) -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -load_ratio $::env(CLOCK_LOAD_RATIO)

# port budgets that follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# equal trees
# clk_ln has six times the registers of clk_fr and a deeper tree. Both meet at the deskew and
# gearbox registers and arrive from the top balanced at the ports, so the earlier tree gets
# delay at its root until the mean arrivals at the slow corner differ by less than one buffer.
proc tree_gap {} {
    estimate_parasitics -placement
    expr {[mean_clock_arrival clk_ln ss] - [mean_clock_arrival clk_fr ss]}
}

set gap [tree_gap]
set matching {}
while {1} {
    set early [expr {$gap > 0 ? "clk_fr" : "clk_ln"}]
    set port_net [get_nets $early]
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net $port_net \
        -buffer_name ${early}_match -net_name ${early}_match]
    set next_gap [tree_gap]
    if {abs($next_gap) >= abs($gap)} {
        remove_buffers $buffer
        estimate_parasitics -placement
        break
    }
    lappend matching $buffer
    set gap $next_gap
}
if {[llength $matching]} {
    set_dont_touch $matching
}
puts [format "clock: %d buffers at the roots, clk_ln %.1f ps after clk_fr at the slow corner" [llength $matching] $gap]
report_clock_latency -corner ss
report_clock_latency -corner ff
report_stage_timing cts_tree

# setup at the slow corner, hold at the fast one
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
report_clock_latency -corner ss
report_clock_latency -corner ff
report_clock_skew -corner ss
report_clock_skew -hold -corner ff
report_design_area
write_stage cts
