source flow/common/setup.tcl

read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# scan flops in place of plain ones
# The kit's scan flop SDFH has only an inverted output, like the plain DFFHQN, so D, CLK and
# QN keep their nets. Flops of other kinds have no scan twin and stop the flow.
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
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
    foreach pin {D CLK QN} net $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# first placement, for the order of the chain
global_placement -density $::env(PLACE_DENSITY)

# clock port of a flop, through clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    foreach port [$net getBTerms] {
        return [$port getName]
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [clock_port [[$driver getInst] findITerm CLK]]
        }
    }
    error "scan: clock net [$net getName] has no driver"
}

# serpentine over bands of rows, north to south or back
proc serpentine {flops band from_north} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        set forward [expr {($row % 2) == 0}]
        lappend keyed [list $row [expr {$forward ? -$x : $x}] $flop]
    }
    set order [lsort -integer -index 1 $keyed]
    set order [lsort -integer -index 0 [expr {$from_north ? "-decreasing" : "-increasing"}] $order]
    return [lmap entry $order {lindex $entry 2}]
}

set groups {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend groups [clock_port [$inst findITerm CLK]] $inst
    }
}

# one chain, a clock after the other
# A lockup latch, open while the clock of the group before it is low, takes the chain into the
# next group's tree, so that the skew between the two trees costs no hold time in shift.
# bands of ten rows
set micron [$block getDbUnitsPerMicron]
set band [expr {int(2.7 * $micron)}]
set previous [port_net $block scan_in]
set last_flop ""
set from_north 1
foreach clock [lsort [dict keys $groups]] {
    if {$last_flop ne ""} {
        set latch [odb::dbInst_create $block [$db findMaster $::env(LOCKUP_CELL)] scan_lockup_$clock]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        set previous [odb::dbNet_create $block scan_lockup_${clock}_q]
        [$latch findITerm Q] connect $previous
    }
    set flops [serpentine [dict get $groups $clock] $band $from_north]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $previous
        }
    }
    puts "scan: [llength $flops] flops on $clock"
    set last_flop [lindex $flops end]
    set from_north [expr {!$from_north}]
}

# chain output, in place of the constant of the RTL and its buffers
set output_net [port_net $block scan_out]
set net $output_net
while {1} {
    set driver ""
    set input "NULL"
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || $driver ne ""} {
            error "scan: scan_out is not driven by a lone constant"
        }
        set driver [$iterm getInst]
    }
    set kind [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF|INV)} $kind]} {
        error "scan: scan_out is driven by [$driver getName], a $kind"
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    if {$net ne $output_net} {
        odb::dbNet_destroy $net
    }
    if {$input eq "NULL"} break
    set net $input
}
set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] scan_out_buffer]
[$buffer findITerm A] connect $previous
[$buffer findITerm Y] connect $output_net

write_stage scan
write_verilog $::env(BUILD_DIR)/scan.v
