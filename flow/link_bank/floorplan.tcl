source flow/common/setup.tcl
source flow/common/units.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints

set block [ord::get_db_block]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc instances {pattern} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        error "floorplan: no instance matches $pattern"
    }
    return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# areas that size the core
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match BLOCK* [$master getType]]} {
        set block_area [expr {$block_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set lanes [instances u_lane_*]
set rings [instances u_replay.u_ring_*.u_macro]
set data [instances u_bank_store.u_data_*.u_macro]
set tags [instances u_scheduler.u_tag_*.u_macro]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set ram_master [[lindex $data 0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set tag_master [[lindex $tags 0] getMaster]
set tag_width [microns [$tag_master getWidth]]
set tag_height [microns [$tag_master getHeight]]

# grid steps
# The lanes' corners stand on multiples of these steps, so that their pins and rows fall on
# the top's tracks and rows: rows of 0.27 um, M4 and M5 tracks at 0.048 um, sites of 0.054
# um. The memories are put on tracks by the macro placement itself.
set row_height 0.27
set step_x 0.432
set step_y 2.16

# outline at 52% utilization, west to east twice as long as high
# Blocks count with their whole outline, so the core leaves room for the top's own cells.
set utilization 0.52
set margin $step_y
set core_area [expr {($cell_area + $block_area) / $utilization}]
set die_height [expr {(6.0 * $margin + sqrt(36.0 * $margin * $margin - 8.0 * (4.0 * $margin * $margin - $core_area))) / 4.0}]
set die_height [snap_up $die_height $step_y]
set die_width [expr {2.0 * $die_height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# the lane column must fit with channels of 12 um at most
set lane_pitch [snap_down [expr {($core_height - $lane_height) / ([llength $lanes] - 1)}] $step_y]
set channel [expr {$lane_pitch - $lane_height}]
if {$channel < 1.0 || $channel > 12.0} {
    error "floorplan: channels of [format %.2f $channel] um between the lanes"
}

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, blocks %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $block_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $block_area) / ($core_width * $core_height)}]]

# lane column
# The port strip west of the lanes holds the input buffers of the receive words. Lane 0 is
# northmost, and the stack is centred in the core.
set strip 3.0
set lane_x [snap_up [expr {$core_x0 + $strip}] $step_x]
set stack_height [expr {([llength $lanes] - 1) * $lane_pitch + $lane_height}]
set north_lane_y [snap_down [expr {$core_y1 - ($core_height - $stack_height) / 2.0 - $lane_height}] $step_y]
set lane_spans {}
foreach lane $lanes {
    set index [regsub {^u_lane_} [$lane getName] {}]
    set y [expr {$north_lane_y - $index * $lane_pitch}]
    place_macro -macro_name [$lane getName] -location [list $lane_x $y] -orientation R0 -exact
    $lane setPlacementStatus FIRM
    dict set lane_spans $index [list $y [expr {$y + $lane_height}]]
}
set lane_east [expr {$lane_x + $lane_width}]

# macro rows
# Each pair faces its pin edges across a 12 um channel that holds the pair's data
# registers. The north row is MY and R0; the south row, R180 and MX, is the same pair
# turned over, so that the read data (the lower part of each pin edge) faces the middle
# channel. West to east: the spine, the replay ring pair, the data pairs of groups 0 and 1
# (north) or 2 and 3 (south), and a strip at the east edge for the transmit retiming. The
# spine and the two gaps between the pairs share the width that is left.
set pair_channel 12.0
set retime_strip 10.0
set pair_width [expr {2 * $ram_width + $pair_channel}]
set free_width [expr {$core_x1 - $retime_strip - $lane_east - 3 * $pair_width}]
if {$free_width < 60.0} {
    error "floorplan: [format %.1f $free_width] um left beside the macro rows for the spine"
}
set gap [expr {$free_width / 3.0}]
set spine_east [expr {$lane_east + $gap}]
set north_y [expr {$core_y1 - $ram_height}]
set south_y $core_y0

proc place_pair {west east x north} {
    global ram_width pair_channel north_y south_y
    set y [expr {$north ? $north_y : $south_y}]
    set orient [expr {$north ? {MY R0} : {R180 MX}}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation [lindex $orient 0]
    place_macro -macro_name [$east getName] -location [list [expr {$x + $ram_width + $pair_channel}] $y] -orientation [lindex $orient 1]
    foreach macro [list $west $east] {
        $macro setPlacementStatus FIRM
    }
}

proc data_macro {group half} {
    return [[ord::get_db_block] findInst u_bank_store.u_data_${group}_${half}.u_macro]
}

set pair_x [list $spine_east [expr {$spine_east + $pair_width + $gap}] [expr {$spine_east + 2 * ($pair_width + $gap)}]]
place_pair [lindex $rings 0] [lindex $rings 1] [lindex $pair_x 0] 1
place_pair [lindex $rings 2] [lindex $rings 3] [lindex $pair_x 0] 0
place_pair [data_macro 0 0] [data_macro 0 1] [lindex $pair_x 1] 1
place_pair [data_macro 1 0] [data_macro 1 1] [lindex $pair_x 2] 1
place_pair [data_macro 2 0] [data_macro 2 1] [lindex $pair_x 1] 0
place_pair [data_macro 3 0] [data_macro 3 1] [lindex $pair_x 2] 0

# tag macros in the middle channel
# Each stands under (groups 0 and 1) or over (2 and 3) the west macro of its group's data
# pair, halfway between the row and the middle of the channel, pins to the west.
set middle_south [expr {$south_y + $ram_height}]
set middle_north $north_y
set middle [expr {($middle_south + $middle_north) / 2.0}]
foreach tag $tags {
    regexp {u_tag_([0-9]+)} [$tag getName] -> group
    set north [expr {$group < 2}]
    set x [expr {[lindex $pair_x [expr {1 + $group % 2}]] + ($ram_width - $tag_width) / 2.0}]
    if {$north} {
        set y [expr {($middle + $middle_north) / 2.0 - $tag_height / 2.0}]
    } else {
        set y [expr {($middle + $middle_south) / 2.0 - $tag_height / 2.0}]
    }
    place_macro -macro_name [$tag getName] -location [list $x $y] -orientation [expr {$north ? "R0" : "MX"}]
    $tag setPlacementStatus FIRM
}

foreach macro [concat $rings $data $tags] {
    set box [$macro getBBox]
    puts [format "floorplan: %-34s %-4s at %8.3f %8.3f" [$macro getName] [$macro getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# keep-outs
# Macros keep 2 um free on the sides without pins; the pin edges face the cells that drive
# them. The channels between the lanes stay free for the top's wires, but for the one
# between lanes 3 and 4, where the clock runs from its pin to the root and only buffers go.
# A hard keep-out also takes the rows out of its box, so that no tap is left under it.
set halo 2.0
proc keep_out {x0 y0 x1 y1 soft} {
    global core_x0 core_y0 core_x1 core_y1
    set box [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
    if {$soft} {
        create_blockage -region $box -soft
        return
    }
    create_blockage -region $box
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $micron)}}] left bottom right top
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $bottom || [$bounds yMin] >= $top || [$bounds xMax] <= $left || [$bounds xMin] >= $right} continue
        set site [$row getSite]
        set pitch [$row getSpacing]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set sites [$row getSiteCount]
        set west [expr {max(0, ($left - $x) / $pitch)}]
        set east_start [expr {min($sites, ($right - $x + $pitch - 1) / $pitch)}]
        odb::dbRow_destroy $row
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $pitch
        }
        if {$east_start < $sites} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $east_start * $pitch}] $y $orient HORIZONTAL [expr {$sites - $east_start}] $pitch
        }
    }
}

foreach macro [concat $rings $data $tags] {
    set box [$macro getBBox]
    set x0 [expr {[microns [$box xMin]] - $halo}]
    set x1 [expr {[microns [$box xMax]] + $halo}]
    if {[$macro getOrient] in {R0 MX}} {
        set x0 [microns [$box xMin]]
    } else {
        set x1 [microns [$box xMax]]
    }
    keep_out $x0 [expr {[microns [$box yMin]] - $halo}] $x1 [expr {[microns [$box yMax]] + $halo}] 0
}

set clock_channel {}
for {set index 0} {$index < [llength $lanes] - 1} {incr index} {
    set top [lindex [dict get $lane_spans [expr {$index + 1}]] 1]
    set bottom [lindex [dict get $lane_spans $index] 0]
    set soft [expr {$index == [llength $lanes] / 2 - 1}]
    if {$soft} {
        set clock_channel [list $top $bottom]
    }
    keep_out $lane_x $top $lane_east $bottom $soft
}

# unit regions
# The frame receiver, the decoder and the reset staging stand in the spine, facing the
# lanes' east edges, and the clock root with the divider at its middle, beside the lane
# clock's channel. The transmit retiming registers stand in the strip at the east edge,
# next to their pins. Other units go where their wires pull them.
proc unit_region {name boxes members} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $micron)}}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    foreach box $boxes {
        puts [format "floorplan: region %s, %d cells, %.1f %.1f to %.1f %.1f" $name [llength $members] {*}$box]
    }
}

set units [cell_units $block]
set members {spine {} clock_root {} retime {}}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $units $name]} continue
    switch -- [dict get $units $name] {
        u_frame_rx - u_decoder {
            dict lappend members spine $inst
        }
        u_clock_reset {
            if {[regexp {^u_clock_reset\.(u_|div_)} $name]} {
                dict lappend members clock_root $inst
            } else {
                dict lappend members spine $inst
            }
        }
        u_tx_retime {
            dict lappend members retime $inst
        }
    }
}
set clock_middle [expr {[tcl::mathop::+ {*}$clock_channel] / 2.0}]
# The clock root's region is cut out of the spine's, since the placement checker gives a site
# that two regions share to one of them only.
set spine_west [expr {$lane_east + $halo}]
set spine_east_edge [expr {$spine_east - $halo}]
set root_south [expr {$clock_middle - 10.0}]
set root_north [expr {$clock_middle + 10.0}]
unit_region spine [list [list $spine_west $core_y0 $spine_east_edge $root_south] [list $spine_west $root_north $spine_east_edge $core_y1]] \
    [dict get $members spine]
unit_region clock_root [list [list $spine_west $root_south $spine_east_edge $root_north]] [dict get $members clock_root]
unit_region retime [list [list [expr {[lindex $pair_x 2] + $pair_width + $halo}] $core_y0 $core_x1 $core_y1]] [dict get $members retime]

# pins
# Receive words enter on the west edge opposite their lane, and the lane clock in the
# middle of that edge. Transmit words leave on the east edge, in eight bands over its
# whole height, lane 0 northmost. The forwarded clocks stand among their lane's words. Resets and scan ports are on the north edge above the
# spine and the macro rows.
proc pin_names {pattern} {
    set names [lmap port [get_ports $pattern] {get_name $port}]
    if {![llength $names]} {
        error "floorplan: no port matches $pattern"
    }
    return $names
}

set placed {}
foreach index [lsort -integer [dict keys $lane_spans]] {
    lassign [dict get $lane_spans $index] y0 y1
    set names [pin_names rx_data_${index}*]
    set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" $y0 $y1]
    lappend placed {*}$names
}
set_io_pin_constraint -pin_names clk_ln -region [format "left:%.3f-%.3f" {*}$clock_channel]
lappend placed clk_ln

# Each forwarded clock stands in the middle of its lane's words, so that the SerDes's own
# distribution from the pin stays short.
proc middle_pin {name side y0 y1} {
    set middle [expr {($y0 + $y1) / 2.0}]
    set_io_pin_constraint -pin_names [pin_names $name] -region [format "%s:%.3f-%.3f" $side [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
}
foreach index [lsort -integer [dict keys $lane_spans]] {
    middle_pin rx_clk_$index left {*}[dict get $lane_spans $index]
    lappend placed rx_clk_$index
}

set band [expr {$core_height / [llength $lanes]}]
for {set index 0} {$index < [llength $lanes]} {incr index} {
    set y1 [expr {$core_y1 - $index * $band}]
    set names [pin_names tx_data_${index}*]
    set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" [expr {$y1 - $band}] $y1]
    lappend placed {*}$names
    middle_pin tx_clk_$index right [expr {$y1 - $band}] $y1
    lappend placed tx_clk_$index
}

set north_names [pin_names {rst_* scan_*}]
set_io_pin_constraint -pin_names $north_names -region [format "top:%.3f-%.3f" $lane_east $core_x1]
lappend placed {*}$north_names

foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_name $port] ni $placed} {
        error "floorplan: port [get_name $port] belongs to no pin group"
    }
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks -corner_avoidance $margin

# A later release takes the pins of the one it replaces in the chip, since the pin placer
# moves them with the netlist.
if {[info exists ::env(PIN_FILE)]} {
    source $::env(PIN_FILE)
}

# taps
# Rows stop one row and four sites short of the blocks, so that no rail lies on a block's
# edge; the port strip is only 3 um wide. The keep-outs above hold cells off the macros.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x [expr {4 * 0.054}] -halo_width_y $row_height

write_stage floorplan
