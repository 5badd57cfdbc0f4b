# Eliasite-SRCH macro rows

set channel $flow(channel)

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
