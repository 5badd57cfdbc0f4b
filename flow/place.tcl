# Placement

source flow/setup.tcl
read_stage pdn

# Swap flops for their scan twins, then read the constraints, which name the new cells
source flow/scan_replace.tcl
set_timing_context
set_routing_layers {*}$flow(routing_layers)

# Place globally, then stitch the chains by the flops' places
global_placement -timing_driven -density $flow(place_density)
source flow/scan_stitch.tcl

# Move the netlist's cells that global placement left on soft blockages to the nearest free place
# Legalization keeps them there otherwise, and the floorplan keeps the macro channels for taps and buffers.
set block [ord::get_db_block]
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend blocked [[$blockage getBBox] getBox] }
}
proc blocked_at {x y} {
    foreach box $::blocked {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return $box }
    }
    return ""
}
set cleared 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {[blocked_at $x $y] eq ""} continue

    # Step out of the blockages in each of the four directions and take the shortest way
    set best {}
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
        set nx $x
        set ny $y
        while {[set inside [blocked_at $nx $ny]] ne ""} {
            if {$dx < 0} { set nx [expr {[$inside xMin] - 1000}] } elseif {$dx > 0} { set nx [expr {[$inside xMax] + 1000}] }
            if {$dy < 0} { set ny [expr {[$inside yMin] - 1000}] } elseif {$dy > 0} { set ny [expr {[$inside yMax] + 1000}] }
        }
        set core [$block getCoreArea]
        if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} continue
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
    }
    if {![llength $best]} continue
    lassign $best distance nx ny
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {$left + $nx - $x}] [expr {$bottom + $ny - $y}]
    incr cleared
}
puts "place: $cleared cells moved off the soft blockages"

# Add the block's spare groups, with every input tied, ahead of repair and legalization
if {[file exists $flow(block)/spares.tcl]} {
    source $flow(block)/spares.tcl
    source flow/spares.tcl
}

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Keep tie cells clear of their neighbours
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
detailed_placement
check_placement -verbose

# Report the placed design at the slow corner
estimate_parasitics -placement
set reports $flow(build)/reports
file mkdir $reports
report_wns > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/place_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_wns
report_tns
report_design_area

# List the ten worst setup paths by the units they start and end in
set worst [open $reports/place_worst_paths.txt w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    if {[incr count] > 10} break
    set from [get_full_name [$path startpoint]]
    set to [get_full_name [$path endpoint]]
    set units {}
    foreach pin [list $from $to] {
        set inst [regsub {/[^/]*$} $pin ""]
        lappend units [expr {[string first . $inst] < 0 ? "(top)" : [regsub {\.[^.]*$} $inst ""]}]
    }
    set line [format "%8.3f  %-28s %-28s %s -> %s" [sta::time_sta_ui [$path slack]] {*}$units $from $to]
    puts $worst $line
    puts "place: $line"
}
close $worst

# Count placed cells and area without taps, as sign-off does
set block [ord::get_db_block]
set cells 0
set area 0.0
set macro_area 0.0
set tap_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getName] eq $kit(tap_cell)} {
        set tap_area [expr {$tap_area + $size}]
    } else {
        incr cells
        set area [expr {$area + $size}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place: %d placed cells (taps aside), cell area %.0f um2, utilization %.2f%% with taps and macros" \
    $cells $area [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]]

# Stop on untimed endpoints, illegal macros or loose supplies
source flow/checks.tcl

save_stage place
