# Floorplan

source flow/setup.tcl
read_netlist [flow_need FLOW_NETLIST]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set utilization $flow(utilization)
set aspect $flow(aspect)
lassign $flow(core_margin) margin_x margin_y
lassign $flow(site_size) site_width row_height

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

# Size the core for the starting utilization and aspect ratio
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {floor(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: the netlist at %.0f%% would need a core of %.2f x %.2f um" [expr {100 * $utilization}] $core_width $core_height]

# Use the block's fixed outline unless a trial asks for the derived one
if {$flow(outline) eq "frozen"} {
    lassign $flow(frozen_core) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $kit(site) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit(tracks)
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um, %.3f mm2; starting utilization %.2f%% (target %.1f%%)" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] $start_utilization [expr {100 * $utilization}]]

# Place the macros and keep their channels clear
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
source $flow(block)/floorplan.tcl

# Place the pins on the south edge in the order of the block's pin file
set pin_file $flow(pin_order)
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
lassign $flow(pin_track) track_offset track_pitch
foreach group $groups {
    lassign $group start end names
    set x0 [expr {$core_x + $start * $core_width}]
    set x1 [expr {$core_x + $end * $core_width}]
    set step [expr {($x1 - $x0) / max(1, [llength $names] - 1)}]
    if {$step < 2 * $track_pitch} { error "floorplan: [llength $names] pins do not fit between $start and $end" }
    set index 0
    foreach name $names {
        set x [expr {round(($x0 + $index * $step - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        place_pin -pin_name $name -layer $flow(pin_layer) -location [list $x $flow(pin_y)] -pin_size $flow(pin_size)
        incr index
    }
    puts [format "floorplan: %d pins from x %.1f to %.1f um" [llength $names] $x0 $x1]
}

# Taps in every row, rows cut around the macros
tapcell -distance $flow(tap_distance) -tapcell_master $kit(tap_cell) \
    -halo_width_x [lindex $flow(tap_halo) 0] -halo_width_y [lindex $flow(tap_halo) 1]

save_stage floorplan
