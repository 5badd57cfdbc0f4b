# Metal-only change: route the changed nets

source flow/setup.tcl
source [flow_need FLOW_PNR_HOOKS]
set flow(stage) metal_route
set flow(change_layers) [flow_env FLOW_METAL_LAYERS met1-met3]
set flow(held_layers) [flow_env FLOW_METAL_HELD_LAYERS met4]
set flow(held_margin) 20.0
read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) { read_lef $lef }
foreach lef $kit(macro_lefs) { read_lef $lef }
read_def $flow(build)/metal_edit.def
set block [ord::get_db_block]

# Read the nets to route: new nets, nets that lost a pin, and joined nets, which keep their wires
set routed [dict create]
set file [open $flow(build)/metal_nets.txt]
while {[gets $file line] >= 0} {
    lassign $line kind name
    dict set routed $name $kind
}
close $file

# Hold every other net's wires as special wiring, so that the router neither moves nor reroutes them
# A net cut back from a lost pin ends in a stub, which the router would take away, so its wires are held on a
# net of their own and the net is routed anew from its pins; the merge keeps both.
set held 0
set boxes 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set holders {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $routed $name] && [dict get $routed $name] ne "trimmed"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set holder $net
    if {[dict exists $routed $name]} {
        set holder [odb::dbNet_create $block ${name}_held]
        lappend holders $holder
    }
    set swire [odb::dbSWire_create $holder ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $holder setSpecial
    incr held
}
puts "metal_route: held $held nets as special wiring, $boxes shapes"

# Block the held layers around the change, but for the joined nets' own wires there, so that no new wire or
# via reaches them; the joined nets' own wires and vias on those layers stay as they are
proc layer_names {shape} {
    if {![$shape isVia]} { return [[$shape getTechLayer] getName] }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($flow(held_margin) * $dbu)}]
set window {}
dict for {name kind} $routed {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        if {![llength $window]} {
            set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $window x0 y0 x1 y1
            set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set holes {}
set spacing [expr {round(0.5 * $dbu)}]
dict for {name kind} $routed {
    if {$kind ne "joined"} continue
    # A port net that had no load before the change has no wire to keep
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[lsearch -exact [layer_names $shape] $flow(held_layers)] < 0} continue
        set box [$shape getBox]
        lappend holes [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
            [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    }
}

# Cut the window into slabs at the holes' edges, and block each slab but for the holes that cross it
lassign $window wx0 wy0 wx1 wy1
set edges [list $wx0 $wx1]
foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx1 <= $wx0 || $hx0 >= $wx1 || $hy1 <= $wy0 || $hy0 >= $wy1} continue
    lappend edges [expr {max($wx0, $hx0)}] [expr {min($wx1, $hx1)}]
}
set edges [lsort -integer -unique $edges]
set layer [[ord::get_db_tech] findLayer $flow(held_layers)]
set blocked 0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx0 < $right && $hx1 > $left && $hy1 > $wy0 && $hy0 < $wy1} { lappend spans [list [expr {max($wy0, $hy0)}] [expr {min($wy1, $hy1)}]] }
    }
    set bottom $wy0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $bottom} {
            odb::dbObstruction_create $block $layer $left $bottom $right $low
            incr blocked
        }
        set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $wy1} {
        odb::dbObstruction_create $block $layer $left $bottom $right $wy1
        incr blocked
    }
}
puts "metal_route: $blocked blockages on $flow(held_layers) over [format "%.0f x %.0f" [expr {($wx1 - $wx0) / double($dbu)}] [expr {($wy1 - $wy0) / double($dbu)}]] um, around [llength $holes] shapes of joined nets"

# Route the changed nets on the change's layers, and their new branches alone where they keep wires
# Global routing gets no room above the change's layers, so that a joined net's guides lead its branch below
# its own wires there, which detailed routing keeps as they are
set_routing_layers {*}$flow(routing_layers)
set_global_routing_layer_adjustment $flow(held_layers) 1.0
pnr_keep_layers [dict keys $routed] $flow(change_layers)
set reports $flow(build)/reports
file mkdir $reports
global_route -critical_nets_percentage 0 -congestion_report_file $reports/metal_congestion.rpt
# Route the joined nets first, so that they give way last and keep the wires that they have
set joined [lmap name [dict keys $routed] { if {[dict get $routed $name] ne "joined"} continue; set name }]
pnr_route_first $joined $reports/metal_drc.rpt {*}$flow(route_layers)

# Drop the held wiring, which the change's layout takes from its start, and write the routed nets
foreach holder $holders { odb::dbNet_destroy $holder }
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} continue
    $net destroySWires
    $net clearSpecial
}
write_def $flow(build)/metal_route.def
puts "metal_route: wrote $flow(build)/metal_route.def"
