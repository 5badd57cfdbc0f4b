# Floorplan: outline, macros, channels, pins and taps

source flow/setup.tcl
read_netlist [flow_env FLOW_NETLIST build/synth/eliasite_srch.v]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization [flow_env FLOW_UTILIZATION 0.46]
set aspect [flow_env FLOW_ASPECT 1.6]
set channel [flow_env FLOW_CHANNEL 60.0]
set margin_x [expr {44 * 0.46}]
set margin_y [expr {8 * 2.72}]
set site_width 0.46
set row_height 2.72

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {int(round($value * $::dbu / 5.0)) * 5}] }

# Sum the netlist's cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: netlist cells %.0f um2, macros %.0f um2 (%d)" $cell_area $macro_area [llength $macros]]

# Size the core for the starting utilization, 1.6 times as wide as high
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {floor(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: the netlist at %.0f%% would need a core of %.2f x %.2f um" [expr {100 * $utilization}] $core_width $core_height]

# Use the outline that RTL freeze fixed, 46% of the frozen netlist, unless a trial asks for the derived one
if {[flow_env FLOW_OUTLINE frozen] eq "frozen"} {
    set core_width 2817.50
    set core_height 1759.84
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $kit(site) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit(tracks)
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um, %.3f mm2; starting utilization %.2f%% (target %.1f%%)" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] $start_utilization [expr {100 * $utilization}]]

# Find the macros by master: energy profile by its name, sample buffers and path store in name order
set sample_buffers {}
set energy {}
set path_store {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        if {[regexp {energy|(^|\.|/)u_ep(\.|/)} $name]} { lappend energy $inst } else { lappend sample_buffers $inst }
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        lappend path_store $inst
    } else {
        error "floorplan: macro [$inst getName] of master $master has no place in the plan"
    }
}
if {[llength $sample_buffers] != 4 || [llength $energy] != 1 || [llength $path_store] != 2} {
    error "floorplan: expected 4 sample buffers, 1 energy profile and 2 path stores, found [llength $sample_buffers], [llength $energy], [llength $path_store]"
}
lassign $sample_buffers sb0 sb1 sb2 sb3
lassign $path_store ps0 ps1

# Split the height: north channel, top row, channel, lane band, channel, lower row, channel, south band
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set top_height [um [[$sb0 getMaster] getHeight]]
set free [expr {$core_height - 2 * $top_height - 4 * $channel}]
set south_band [expr {0.63 * $free}]
set lane_band [expr {$free - $south_band}]
puts [format "floorplan: lane band %.1f um, south band %.1f um" $lane_band $south_band]
if {$lane_band < 150.0} { error "floorplan: lane band of [format %.1f $lane_band] um is too narrow" }

# Put a macro's top edge 0.8 um above a multiple of 6.9 um, which routes at its pin rows
proc top_edge_on_grid {top direction} {
    set steps [expr {($top - 0.8) / 6.9}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    return [expr {$steps * 6.9 + 0.8}]
}

# Place one row of macros west to east with a channel before each
proc place_row {insts y_of orientation} {
    global core_x channel site_width
    set x [expr {$core_x + $channel}]
    foreach inst $insts {
        set width [um [[$inst getMaster] getWidth]]
        set height [um [[$inst getMaster] getHeight]]
        set x [expr {ceil(($x - $core_x) / $site_width) * $site_width + $core_x}]
        set y [{*}$y_of $height]
        $inst setOrient $orientation
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $channel}]
    }
    return [expr {$x}]
}

# Top row faces its read ports (port 1, north edge of the LEF) down to the lane band
set top_limit [expr {$core_y + $core_height - $channel}]
proc top_row_y {height} { return [expr {[top_edge_on_grid $::top_limit down] - $height}] }
set top_end [place_row [list $sb0 $sb1 $energy] top_row_y MX]

# Lower row faces its read ports up to the lane band and its write ports down to the south band
set lower_base [expr {$core_y + $south_band + $channel}]
proc lower_row_y {height} { return [expr {[top_edge_on_grid [expr {$::lower_base + $height}] up] - $height}] }
set lower_end [place_row [list $sb2 $sb3 $ps0 $ps1] lower_row_y R0]
if {$lower_end > $core_x + $core_width + 0.01 || $top_end > $core_x + $core_width + 0.01} {
    error "floorplan: the macro rows need [format %.1f [expr {max($lower_end, $top_end) - $core_x}]] um of core width, the core has [format %.1f $core_width]"
}
foreach inst $macros {
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-34s %-3s (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Keep the placer out of the channels with soft blockages
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - [dbu $channel], [$core xMin])}]
    set y0 [expr {max([$box yMin] - [dbu $channel], [$core yMin])}]
    set x1 [expr {min([$box xMax] + [dbu $channel], [$core xMax])}]
    set y1 [expr {min([$box yMax] + [dbu $channel], [$core yMax])}]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

# Place the pins on the south edge in the order of the pin file
set pin_file [flow_env FLOW_PIN_ORDER flow/pin_order.cfg]
set die [$block getDieArea]
set groups {}
set placed {}
set file [open $pin_file]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "group"} {
        lappend groups [list [lindex $line 1] [lindex $line 2] {}]
        continue
    }
    set names {}
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus low high]} {
        for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
    } elseif {[$block findBTerm $line] ne "NULL"} {
        lappend names $line
    } else {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^[string map {[ \\[ ] \\]} $line]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} { lappend bits $bit }
        }
        foreach bit [lsort -integer $bits] { lappend names "$line\[$bit\]" }
    }
    if {![llength $names] || ![llength $groups]} { error "floorplan: pin order line '$line' names no port or has no group" }
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} { error "floorplan: no port $name" }
        if {$name in $placed} { error "floorplan: port $name listed twice" }
        lappend placed $name
    }
    lset groups end 2 [concat [lindex $groups end 2] $names]
}
close $file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "floorplan: port [$bterm getName] is missing from $pin_file" }
}
set track_pitch 0.46
set track_offset 0.23
foreach group $groups {
    lassign $group start end names
    set x0 [expr {$core_x + $start * $core_width}]
    set x1 [expr {$core_x + $end * $core_width}]
    set step [expr {($x1 - $x0) / max(1, [llength $names] - 1)}]
    if {$step < 2 * $track_pitch} { error "floorplan: [llength $names] pins do not fit between $start and $end" }
    set index 0
    foreach name $names {
        set x [expr {round(($x0 + $index * $step - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        place_pin -pin_name $name -layer met2 -location [list $x 0.5] -pin_size {0.28 1.0}
        incr index
    }
    puts [format "floorplan: %d pins from x %.1f to %.1f um" [llength $names] $x0 $x1]
}

# Taps in every row, rows cut around the macros
tapcell -distance 14 -tapcell_master $kit(tap_cell) -halo_width_x 2.76 -halo_width_y 2.72

save_stage floorplan
