# Eliasite-SRCH clock plan

# Bound the clock slew for repair
# Sign-off allows 150 ps at the register pins at tt_025C_1v80. The leaves below are sized by pin count and
# span for 0.23 ns at ss_100C_1v60 after extraction, which reads about 135 ps at tt.
set flow(clock_slew) 0.19
set_max_transition -clock_path $flow(clock_slew) [all_clocks]

# Set the tree's own checks
set flow(scan_enable_fanout) [flow_env FLOW_SCAN_EN_FANOUT 64]
set flow(macro_clock_offset) [flow_env FLOW_SRAM_CLOCK_OFFSET 0.3]

# Core tree cells
set tree(root_cell) sky130_fd_sc_hd__clkbuf_16
set tree(tap_cell) sky130_fd_sc_hd__clkinv_16
set tree(node_cell) sky130_fd_sc_hd__clkbuf_16
set tree(band_leaf_cell) sky130_fd_sc_hd__clkinv_16
set tree(pad_cells) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16}
set tree(delay_cell) sky130_fd_sc_hd__clkbuf_4
set tree(gate_cell) sky130_fd_sc_hd__sdlclkp_4
set tree(small_gate_cell) sky130_fd_sc_hd__sdlclkp_2

# Register leaves
# A leaf drives up to 28 clock pins within 120 um. Up to 8 pins take a clkbuf_4 within 50 um and a
# clkbuf_8 within 100 um, and more pins or a wider span a clkbuf_16. Extracted, a clkbuf_8 with 9 to
# 16 pins over 60 to 120 um read 0.31 to 0.34 ns at ss, and a clkbuf_4 with 6 pins over 110 um 0.31 ns.
set tree(leaf_sinks) 28
set tree(leaf_span) 120
set tree(small_leaf_cell) sky130_fd_sc_hd__clkbuf_4
set tree(small_leaf_span) 50
set tree(leaf_cell) sky130_fd_sc_hd__clkbuf_8
set tree(leaf_cell_span) 100
set tree(few_sinks) 8
set tree(large_leaf_cell) sky130_fd_sc_hd__clkbuf_16

# Register groups
# Each gate's registers, and the free registers of each 400 um region, are drawn toward their centroid
# before the leaves are cut. The placer spreads a gate's 17 registers over about 150 um, which took a
# leaf for every 8 of them at the slew bound.
set tree(gate_distance) 100
set tree(register_pull) 0.6
set tree(free_span) 400
set tree(free_pull) 0.8

# Pads and bands
# A pad stands in for a clock gate ahead of up to 8 free leaves within 400 um, so that every register
# sits at the same depth, and is sized by its count of leaves. The south band's tap drives 2 nodes and
# the lane band's 4, each of 4 band leaves. Lane nodes of 8 band leaves over 1,000 to 1,400 um read
# 1.04 ns at the band leaves' inputs in sign-off, against the 1.0 ns limit.
set tree(pad_leaves) 8
set tree(pad_span) 400
set tree(fanouts,south) {2 4}
set tree(fanouts,lane) {4 4}
set tree(south_delay) 1

# SRAM clock pins
set tree(sram_lead) 0.2
set tree(delay_step) 0.22

set dbu [$block getDbUnitsPerMicron]
set tree(count) 0

# Give the box and the centroid of a list of points, each {item x y}
proc tree_box {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc tree_centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 1]
        incr y [lindex $point 2]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Halve a list of points at the median of the box's longer side
proc tree_halve {points} {
    lassign [tree_box $points] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Halve until each group has at most count points within span um
proc tree_groups {points count span} {
    lassign [tree_box $points] x0 y0 x1 y1
    set limit [expr {$span * $::dbu}]
    if {[llength $points] <= $count && $x1 - $x0 <= $limit && $y1 - $y0 <= $limit} { return [list $points] }
    set groups {}
    foreach half [tree_halve $points] { lappend groups {*}[tree_groups $half $count $span] }
    return $groups
}

# Halve into a given number of parts, a power of two
proc tree_parts {points count} {
    set parts [list $points]
    while {[llength $parts] < $count} {
        set next {}
        foreach part $parts { lappend next {*}[tree_halve $part] }
        set parts $next
    }
    return $parts
}

# Move a point out of any macro, to the nearest side plus a row
proc tree_clear_of_macros {x y} {
    global block dbu
    set margin [expr {5 * $dbu}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Give a buffer's or inverter's output pin
proc tree_output {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    return $output
}

# Put a cell at the centroid of its loads and move the loads onto its output
# Each load is {iterm x y}; the new cell's input is returned as a point for the level above.
proc tree_buffer {cell prefix loads} {
    global block tree
    set name ${prefix}_[incr tree(count)]
    lassign [tree_clear_of_macros {*}[tree_centroid $loads]] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [tree_output $inst] connect $net
    foreach load $loads {
        set iterm [lindex $load 0]
        set load_inst [$iterm getInst]

        # Lift a spare's keep mark while its clock pin moves, since the database refuses the change
        set kept [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $load_inst setDoNotTouch $kept
    }
    return [list [$inst findITerm A] $x $y]
}

# Give the point of a pin, and the points of a net's loads
proc tree_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $iterm $x $y]
}

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [tree_point $iterm] }
    }
    return $loads
}

# Draw the cells of a group of loads toward their centroid by a share of the way
proc tree_pull {loads share} {
    lassign [tree_centroid $loads] x y
    foreach load $loads {
        set inst [[lindex $load 0] getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] left bottom
        $inst setLocation [expr {round($left + $share * ($x - [lindex $load 1]))}] \
            [expr {round($bottom + $share * ($y - [lindex $load 2]))}]
    }
}

# Put leaves under a group of clock pins, sized by their count
proc tree_leaves {sinks prefix} {
    global tree
    set inputs {}
    foreach group [tree_groups $sinks $tree(leaf_sinks) $tree(leaf_span)] {
        lassign [tree_box $group] x0 y0 x1 y1
        set span [expr {max($x1 - $x0, $y1 - $y0) / double($::dbu)}]
        set cell $tree(large_leaf_cell)
        if {[llength $group] <= $tree(few_sinks) && $span <= $tree(leaf_cell_span)} { set cell $tree(leaf_cell) }
        if {[llength $group] <= $tree(few_sinks) && $span <= $tree(small_leaf_span)} { set cell $tree(small_leaf_cell) }
        lappend inputs [tree_buffer $cell $prefix $group]
    }
    return $inputs
}

# Find the clock gates of every clock
# Spare gates are left out: each drives its group's flops with no leaf, so that the tree gains no cells,
# and joins a band leaf below like any other gate.
set gates {}
foreach inst [$block getInsts] {
    if {[string match $flow(spare_prefix)* [$inst getName]]} continue
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates]
if {![llength $gates]} { error "clock: no clock gate found" }

# Move each gate to its registers where the placer left it far away, and draw the registers together
set moved 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} { error "clock: [$gate getName] drives no net" }
    set loads [tree_loads $gated]
    lassign [tree_centroid $loads] x y
    set box [$gate getBBox]
    if {abs([$box xCenter] - $x) + abs([$box yCenter] - $y) > $tree(gate_distance) * $dbu} {
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
        $gate setPlacementStatus PLACED
        incr moved
    }
    tree_pull $loads $tree(register_pull)
}
detailed_placement

# Put leaves below every gate
set gate_leaves 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    foreach leaf [tree_leaves [tree_loads $gated] clock_gate_leaf] {
        [lindex $leaf 0] connect $gated
        incr gate_leaves
    }
}
puts "clock: [llength $gates] clock gates, $moved moved to their registers, $gate_leaves leaves below them"

# Size each gate for its leaves: a sdlclkp_2 drives one, a sdlclkp_4 more
# Synthesis gives every gate a sdlclkp_4, whose clock pin loads the band leaves more.
set resized 0
foreach gate $gates {
    set leaves [llength [tree_loads [[$gate findITerm GCLK] getNet]]]
    set master [expr {$leaves > 1 ? $tree(gate_cell) : $tree(small_gate_cell)}]
    if {$master ne [[$gate getMaster] getName]} {
        $gate swapMaster [[ord::get_db] findMaster $master]
        incr resized
    }
}
puts "clock: $resized clock gates sized for one leaf"

# Sort the core clock's loads into gates and free registers with SRAM clock pins
set clock_net [[$block findBTerm core_clk] getNet]
set free {}
set gate_pins {}
set spare_pins {}
foreach load [tree_loads $clock_net] {
    set inst [[lindex $load 0] getInst]
    if {[string match $flow(spare_prefix)* [$inst getName]]} {
        lappend spare_pins $load
    } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gate_pins $load
    } else {
        lappend free $load
    }
}

# Draw the free registers of each region together, then put leaves and pads over them
foreach group [tree_groups $free $tree(leaf_sinks) $tree(free_span)] {
    tree_pull $group $tree(free_pull)
}
detailed_placement
set free [lmap load $free { tree_point [lindex $load 0] }]
set free_leaves [tree_leaves $free clock_free_leaf]
set pads {}
foreach group [tree_groups $free_leaves $tree(pad_leaves) $tree(pad_span)] {
    lappend pads [tree_buffer [lindex $tree(pad_cells) [llength $group]-1] clock_pad $group]
}
puts "clock: [llength $free] free register and SRAM clock pins, [llength $free_leaves] leaves, [llength $pads] pads"

# Sort the gates and pads into the south band and the lane band by the lower macro row's middle
set lower_top 0
set lower_bottom 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
    set box [$inst getBBox]
    set lower_top [expr {max($lower_top, [$box yMax])}]
    set lower_bottom [expr {min($lower_bottom, [$box yMin])}]
}
set band_split [expr {($lower_top + $lower_bottom) / 2}]
set band(south) {}
set band(lane) {}
foreach point [concat $gate_pins $pads] {
    lappend band([expr {[lindex $point 2] < $band_split ? "south" : "lane"}]) $point
}

# Build each band's tree by splitting its gates and pads the same way at every branch
# The tap and the band leaves are inverters, so a gate sees the clock after two inversions, and
# each inverter saves about a buffer's first stage on the band's long nets.
proc tree_node {points fanouts prefix cell} {
    global tree
    if {![llength $fanouts]} { return [tree_buffer $tree(band_leaf_cell) ${prefix}_leaf $points] }
    set children {}
    foreach part [tree_parts $points [lindex $fanouts 0]] {
        if {[llength $part]} { lappend children [tree_node $part [lrange $fanouts 1 end] $prefix $tree(node_cell)] }
    }
    return [tree_buffer $cell ${prefix}_node $children]
}
set taps {}
foreach name {south lane} {
    if {![llength $band($name)]} { error "clock: the $name band has no clock gates or pads" }
    lappend taps [tree_node $band($name) $tree(fanouts,$name) clock_$name $tree(tap_cell)]
    lassign [lindex $taps end] input x y
    puts [format "clock: %s band: %d gates and pads, fanouts %s, tap at (%.1f, %.1f) um" \
        $name [llength $band($name)] $tree(fanouts,$name) [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Hang each spare gate on the nearest band leaf
# Kept out of the bands' split, the spare gates move no branch of the tree. Split with the others, they
# lengthened the lane band's node nets until the band leaves' inputs read 1.04 ns against 1.0.
set band_leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(south|lane)_leaf_} [$inst getName]]} { lappend band_leaves $inst }
}
foreach load $spare_pins {
    lassign $load iterm x y
    set nearest {}
    foreach leaf $band_leaves {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $leaf] }
    }
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect [[tree_output [lindex $nearest 1]] getNet]
    $inst setDoNotTouch 1
}
puts "clock: [llength $spare_pins] spare gates hung on their nearest band leaves"

# Drive both taps from a root buffer at the core clock pin
set port [$block findBTerm core_clk]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $tree(root_cell)] clock_root]
$root setLocation [[$port getBBox] xMin] [[$block getCoreArea] yMin]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
set trunk [odb::dbNet_create $block clock_trunk]
$trunk setSigType CLOCK
[$root findITerm X] connect $trunk
foreach tap $taps {
    set iterm [lindex $tap 0]
    $iterm disconnect
    $iterm connect $trunk
}

# Delay the south band's tap by a buffer beside it
# The lane band's tap lies 1,100 um north of the pin, so without it the south band's registers arrived
# about 0.2 ns earlier, a spread that its free registers, which share the pin as their root, must not have.
set south_tap [lindex $taps 0]
for {set step 0} {$step < $tree(south_delay)} {incr step} {
    set iterm [lindex $south_tap 0]
    set input [lindex [tree_buffer $tree(node_cell) clock_south_delay [list [tree_point $iterm]]] 0]
    $input connect $trunk
    set south_tap [list $input {*}[lrange [tree_point $input] 1 2]]
}

# Legalize the new cells
detailed_placement
puts "clock: core tree of $tree(count) cells and its root placed"

# Delay each SRAM clock pin that leads the registers capturing its read data, and advance each that trails
# The read data comes after the falling edge, so the pin may lead or trail them by the flow's 0.3 ns.
# A clkbuf_4 ahead of the pin moves it by about 0.22 ns.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delayed 0
set advanced 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set captures [get_fanout -from [get_pins -of_objects [get_cells $name] -filter "direction == output"] -endpoints_only -only_cells]
    set capture_times {}
    foreach cell $captures {
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] { lappend capture_times [get_property $pin arrival_max_rise] }
    }
    if {![llength $capture_times]} continue
    set capture_mean [expr {[tcl::mathop::+ {*}$capture_times] / [llength $capture_times]}]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] {
        set offset [expr {[get_property $pin arrival_max_rise] - $capture_mean}]
        set steps [expr {$offset < -$tree(sram_lead) ? int(round(-$offset / $tree(delay_step))) : 0}]
        set iterm [$block findITerm [get_full_name $pin]]

        # Take a pin that trails by as much off its leaf, onto the net that drives the leaf
        if {$offset > $tree(sram_lead)} {
            set leaf_net [$iterm getNet]
            set leaf [[$leaf_net getFirstOutput] getInst]
            $iterm disconnect
            $iterm connect [[$leaf findITerm A] getNet]
            if {![llength [tree_loads $leaf_net]]} {
                odb::dbInst_destroy $leaf
                odb::dbNet_destroy $leaf_net
            }
            incr advanced
        }
        for {set step 0} {$step < $steps} {incr step} {
            set net [$iterm getNet]
            set input [lindex [tree_buffer $tree(delay_cell) clock_sram_delay [list [tree_point $iterm]]] 0]
            $input connect $net
            incr delayed
        }
    }
}
detailed_placement
puts "clock: $delayed delay buffers ahead of SRAM clock pins, $advanced pins taken off their leaves"

# Build the front-end and APB trees with the tree builder, whose gates already have their leaves
set other_nets {}
foreach clock {fe_clk apb_pclk} { lappend other_nets [[[$block findBTerm $clock] getNet] getName] }
estimate_parasitics -placement
clock_tree_synthesis -buf_list [lsearch -all -inline -not $kit(clock_buffers) *clkbuf_2] -root_buf $kit(clock_root) \
    -clk_nets $other_nets -max_skew 0.25 -apply_ndr none
