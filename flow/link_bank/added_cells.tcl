source flow/common/units.tcl

# The routed top is read from its DEF, since OpenROAD cannot read a database that a newer
# version wrote.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/final.def

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# instance names, escapes dropped, so that DEF and Verilog names compare
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc netlist_cells {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set names {}
    foreach {whole master name} [regexp -all -inline -line {^\s+(\S+)\s+\\?(\S+)\s*\($} $text] {
        dict set names [plain $name] $master
    }
    return $names
}

proc stage_cells {stage} {
    set channel [open $::env(BUILD_DIR)/$stage.def]
    set names {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)} $line -> name]} {
            dict set names [plain $name] 1
        }
    }
    close $channel
    return $names
}

set synthesized [netlist_cells $::env(BUILD_DIR)/synth.v]
set stages {scan place cts shift_hold route eco}
foreach stage $stages {
    dict set stage_names $stage [stage_cells $stage]
}

proc first_stage {name} {
    foreach stage $::stages {
        if {[dict exists $::stage_names $stage $name]} {
            return $stage
        }
    }
    return final
}

# kind of an added cell, by the names that each step gives its cells
# Timing-driven placement keeps the buffers of its own design repair, which are named like
# those of setup repair, so the stage tells the two apart.
proc cell_kind {name master stage} {
    switch -glob -- $name {
        FILLER_* { return fill }
        TAP_* - PHY_* { return taps }
        clkbuf_* { return "clock tree builder" }
        rx_clk_* - tx_clk_* { return "forwarded clocks" }
        clk_ln_input* - scan_clk_input* - *_trunk_* - *_match* - *.u_cell_copy_* - memory_clock_* { return "clock, by script" }
        hold* {
            return [expr {$stage eq "shift_hold" ? "hold, shift mode" : "hold, functional"}]
        }
        rebuffer* {
            return [expr {$stage eq "place" ? "electrical repair" : "setup repair"}]
        }
        split* - clone* { return "setup repair" }
        load_slew* - wire* - max_cap* - max_length* - fanout* { return "electrical repair" }
        input* - output* - *_port* { return "port buffers" }
        scan_lockup_* - scan_out_buffer_* { return scan }
    }
    if {[string match TIE* $master]} {
        return "electrical repair"
    }
    return other
}

set kinds {"clock tree builder" "clock, by script" "forwarded clocks" "hold, functional" \
    "hold, shift mode" "setup repair" "electrical repair" "port buffers" scan other}
set columns {u_frame_rx u_decoder u_scheduler u_bank_store u_response u_replay u_clock_reset \
    u_tx_retime forwarding ports}

# Each cell takes the unit of the nearest register or macro that it drives, so a hold buffer
# counts with its endpoint.
set units [cell_units $block]

proc column {name} {
    set unit [expr {[dict exists $::units $name] ? [dict get $::units $name] : ""}]
    if {[string match u_forward_* $unit]} {
        return forwarding
    }
    if {$unit in $::columns} {
        return $unit
    }
    return ports
}

# count and area of each kind in each unit
proc add_area {table key area} {
    upvar $table areas
    dict set areas $key [expr {[dict exists $areas $key] ? [dict get $areas $key] + $area : $area}]
}

set own 0
set physical {}
set physical_area {}
set counts {}
set areas {}
set by_stage {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match BLOCK* [$master getType]]} continue
    set name [plain [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set stage [first_stage $name]
    set kind [cell_kind $name [$master getName] $stage]
    if {$kind in {fill taps}} {
        dict incr physical $kind
        add_area physical_area $kind $area
        continue
    }
    incr own
    if {[dict exists $synthesized $name]} continue
    set unit [column [$inst getName]]
    foreach key [list "$kind,$unit" "$kind,total" "total,$unit" total,total] {
        dict incr counts $key
        add_area areas $key $area
    }
    dict incr by_stage "$kind,$stage"
}

set synthesized_own 0
dict for {name master} $synthesized {
    if {![string match fakeram* $master] && $master ne $::env(DESIGN_PARTITION)} {
        incr synthesized_own
    }
}
set added [dict get $counts total,total]

# report
proc cell {table key format} {
    return [format $format [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]]
}

set channel [open $::env(ADDED_CELLS_REPORT) w]
puts $channel "Written by flow/link_bank/added_cells.tcl from final.def, synth.v and the stage DEF files of $::env(BUILD_DIR)."
puts $channel ""
puts $channel [format "own cells routed %d, at synthesis %d, of which %d are gone; added %d" \
    $own $synthesized_own [expr {$synthesized_own + $added - $own}] $added]
foreach kind {taps fill} {
    puts $channel [format "%s %d cells, %.1f um2, not counted below" $kind [dict get $physical $kind] [dict get $physical_area $kind]]
}

set heading [format "%-22s" kind]
foreach unit [concat $columns total] {
    append heading [format " %13s" $unit]
}
foreach {title table format} {"Added cells by kind and unit" counts " %13d" "Area of the added cells, um2" areas " %13.1f"} {
    puts $channel ""
    puts $channel $title
    puts $channel $heading
    foreach kind [concat $kinds total] {
        set line [format "%-22s" $kind]
        foreach unit [concat $columns total] {
            append line [cell [set $table] "$kind,$unit" $format]
        }
        puts $channel $line
    }
}

puts $channel ""
puts $channel "Added cells by kind and the stage that first holds them"
set heading [format "%-22s" kind]
foreach stage [concat $stages final] {
    append heading [format " %11s" $stage]
}
puts $channel $heading
foreach kind $kinds {
    set line [format "%-22s" $kind]
    foreach stage [concat $stages final] {
        append line [cell $by_stage "$kind,$stage" " %11d"]
    }
    puts $channel $line
}
close $channel
puts "added cells: $added, report in $::env(ADDED_CELLS_REPORT)"
