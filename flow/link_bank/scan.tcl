source flow/common/setup.tcl

read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# scan flops in place of plain ones
# The kit's scan flop SDFH has only an inverted output, like the plain DFFHQN, so D, CLK and
# QN keep their nets, and the flop stays in its unit's region. Flops of other kinds have no
# scan twin and stop the flow.
set enable [port_net $block scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
        error "scan: [$inst getName] is a [$master getName], which has no scan twin"
    }
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# first placement, for the order of the chains
global_placement -density $::env(PLACE_DENSITY)

# root of a clock tree: the cell or port that drives it, through clock gates
proc clock_root {net} {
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
    error "scan: clock net [$net getName] has no driver"
}

# the tree whose clock launches a lane's scan output
proc lane_output_root {lane} {
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set pin [get_pins [$lane getName]/[[$iterm getMTerm] getName]]
        if {[llength [get_timing_edges -from $pin -to [get_pins [$lane getName]/scan_out]]]} {
            return [list [clock_root $net] $net]
        }
    }
    error "scan: no clock of [$lane getName] launches scan_out"
}

# serpentine over bands of rows, west to east and back, from one end of the share
proc serpentine {flops band from_north} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row $x $flop]
    }
    set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
    if {$from_north} {
        set rows [lreverse $rows]
    }
    set order {}
    set eastward 1
    foreach row $rows {
        set members [lsearch -all -inline -index 0 -integer $keyed $row]
        set members [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
        lappend order {*}[lmap entry $members {lindex $entry 2}]
        set eastward [expr {!$eastward}]
    }
    return $order
}

# A tree's flops by the net on their clock pins, north to south by their middle. In the tree
# each clock gate has a branch of its own, and shift paths that stay on one branch share
# almost all of their clock path.
proc gate_groups {flops} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set keyed {}
    dict for {net members} $groups {
        set heights [lsort -integer [lmap flop $members {lindex [$flop getLocation] 1}]]
        lappend keyed [list [lindex $heights [expr {[llength $heights] / 2}]] $members]
    }
    return [lmap entry [lsort -integer -decreasing -index 0 $keyed] {lindex $entry 1}]
}

# constant driver of a scan output, with the buffers behind it while nothing else reads them
proc remove_constant {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || $driver ne ""} {
            error "scan: [$net getName] is not driven by a lone constant"
        }
        set driver [$iterm getInst]
    }
    if {$driver eq ""} {
        error "scan: [$net getName] has no driver"
    }
    set kind [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF|INV)} $kind]} {
        error "scan: [$net getName] is driven by [$driver getName], a $kind"
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    if {$input ne "NULL" && [llength [$input getBTerms]] == 0} {
        set loads [lsearch -all [lmap iterm [$input getITerms] {$iterm isInputSignal}] 1]
        if {![llength $loads]} {
            remove_constant $input
            odb::dbNet_destroy $input
        }
    }
}

# the top's flops in eight shares of equal size, by height, share 0 northmost
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane"} {
        lappend lanes [$inst getName]
    }
}
set lanes [lsort -dictionary $lanes]
set chains [llength $lanes]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [$inst getLocation] 1] $inst]
    }
}
set flops [lmap entry [lsort -integer -decreasing -index 0 $flops] {lindex $entry 1}]
set share [expr {int(ceil(double([llength $flops]) / $chains))}]

# eight chains
# Chain k enters lane k at scan_in[k], leaves it at the lane's own scan output, runs through
# its share of the top's flops tree by tree, and ends at scan_out[k]. A lockup latch, open
# while the clock of the group before it is low, takes the chain into the next tree, so
# that the skew between the trees costs no hold time in shift.
set micron [$block getDbUnitsPerMicron]
set band [expr {int(2.7 * $micron)}]
foreach lane_name $lanes {
    set index [regsub {^u_lane_} $lane_name {}]
    set lane [$block findInst $lane_name]
    if {[[$lane findITerm scan_in] getNet] ne [port_net $block scan_in\[$index\]]} {
        error "scan: $lane_name does not take its chain from scan_in\[$index\]"
    }
    set previous [output_net $block [$lane findITerm scan_out] ${lane_name}_scan_out]
    lassign [lane_output_root $lane] last_root last_clock

    set groups {}
    foreach flop [lrange $flops [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
        dict lappend groups [clock_root [[$flop findITerm CLK] getNet]] $flop
    }
    set order [lsort [dict keys $groups]]
    if {[dict exists $groups $last_root]} {
        set order [concat [list $last_root] [lsearch -all -inline -not -exact $order $last_root]]
    }

    set from_north 1
    set counts {}
    foreach root $order {
        if {$root ne $last_root} {
            set latch [odb::dbInst_create $block [$db findMaster $::env(LOCKUP_CELL)] scan_lockup_${index}_[llength $counts]]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $last_clock
            set previous [odb::dbNet_create $block scan_lockup_${index}_[llength $counts]_q]
            [$latch findITerm Q] connect $previous
        }
        if {[info exists ::env(SCAN_GATE_GROUPS)]} {
            set members {}
            foreach gate_group [gate_groups [dict get $groups $root]] {
                lappend members {*}[serpentine $gate_group $band $from_north]
                set from_north [expr {!$from_north}]
            }
        } else {
            set members [serpentine [dict get $groups $root] $band $from_north]
        }
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [output_net $block [$flop findITerm QN] [$flop getName]_scan]
        }
        lappend counts "[llength $members] on $root"
        set last_root $root
        set last_clock [[[lindex $members end] findITerm CLK] getNet]
        set from_north [expr {!$from_north}]
    }

    # chain output, in place of the constant of the RTL and its buffers
    set output_net [port_net $block scan_out\[$index\]]
    remove_constant $output_net
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    puts "scan: chain $index through $lane_name, then [join $counts {, }]"
}

write_stage scan
write_verilog $::env(BUILD_DIR)/scan.v
