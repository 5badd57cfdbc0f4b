# Eliasite-SRCH repairs on the routed layout

set rounds [flow_env FLOW_ECO_ROUNDS 3]

# Size the free registers' pads and leaves toward one arrival, on the extracted routes
# The tree stage sizes them by count and span, and its estimate reads the long pad nets too light to balance
# them there. A pad of one light leaf and a pad of two full clkbuf_16 leaves reached their registers 0.9 ns
# apart. Pads and leaves take any size from clkbuf_1 to clkbuf_16 within the slew bounds below. A leaf still
# 0.25 ns ahead of the aim gets a buffer at its input, a tree cell that the bound of 684 has room for.
proc tree_arrival {inst} {
    set total 0.0
    set count 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match clock_free_leaf_* [$load getName]] || [string match clock_free_delay_* [$load getName]]} {
            lassign [tree_arrival $load] mean pins
            set total [expr {$total + $mean * $pins}]
            incr count $pins
        } else {
            set total [expr {$total + [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
            incr count
        }
    }
    return [list [expr {$total / $count}] $count]
}

# Give the largest slew at the loads of a cell's output
proc tree_slew {inst} {
    set slew 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

# Try the sizes on the side that moves the registers toward the aim, and keep the one that comes nearest
# A late cell takes only larger sizes and an early one only smaller ones, so that no cell grows to slow
# its registers down, which cost 0.5 mW in clkbuf_16 leaves of one register. Each size must also keep
# the slew at its loads within the bound.
proc tree_resize {inst smallest target slew_limit} {
    global balance_sizes
    set kept [[$inst getMaster] getName]
    set index [lsearch $balance_sizes $kept]
    set mean [lindex [tree_arrival $inst] 0]
    set sizes [expr {$mean > $target ? [lrange $balance_sizes $index+1 end] : [lrange $balance_sizes $smallest $index-1]}]
    set best $kept
    set best_miss [expr {abs($mean - $target)}]
    foreach size $sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {[tree_slew $inst] > $slew_limit} continue
        set miss [expr {abs([lindex [tree_arrival $inst] 0] - $target)}]
        if {$miss < $best_miss - 0.01} {
            set best $size
            set best_miss $miss
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    return [expr {$best ne $kept}]
}

# Put a buffer ahead of a leaf, at its place
proc tree_delay {leaf} {
    global block
    set input [$leaf findITerm A]
    set net [$input getNet]
    set name [string map {clock_free_leaf_ clock_free_delay_} [$leaf getName]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_delay_cell] $name]
    $inst setLocation {*}[$leaf getLocation]
    $inst setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $delayed
}

set block [ord::get_db_block]
set balance_delay_cell sky130_fd_sc_hd__clkbuf_2

# Hold register pins to the leaves' aim of 0.23 ns at ss, 135 ps at tt, and leaf inputs to 0.4 ns
# A clkbuf_1 leaf of two pins 41 um apart read 208 ps at tt in sign-off, against its 150 ps.
set balance_leaf_slew 0.23
set balance_pad_slew 0.4
set balance_delay_lead 0.25
set balance_sizes [concat sky130_fd_sc_hd__clkbuf_1 $kit(clock_buffers)]
set balance_rounds [flow_env FLOW_BALANCE_ROUNDS 3]
set balance_tolerance 0.05
set pads {}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clock_pad_* [$inst getName]]} { lappend pads $inst }
    if {[string match clock_free_leaf_* [$inst getName]]} {
        lappend leaves $inst
        set is_leaf($inst) 1
    }
}
for {set round 1} {$round <= $balance_rounds} {incr round} {
    extract_corners
    set means [lsort -real -index 0 [lmap leaf $leaves { tree_arrival $leaf }]]
    set total [tcl::mathop::+ {*}[lmap entry $means { lindex $entry 1 }]]
    set seen 0
    foreach entry $means {
        incr seen [lindex $entry 1]
        if {2 * $seen >= $total} { set target [lindex $entry 0]; break }
    }

    # Resize the pads first, then the leaves by the arrivals that the pads left
    set before [net_connections]
    set kept [dict create]
    foreach inst [$block getInsts] { dict set kept [$inst getName] [[$inst getMaster] getName] }
    set resized 0
    foreach pad $pads {
        if {abs([lindex [tree_arrival $pad] 0] - $target) > $balance_tolerance} {
            incr resized [tree_resize $pad 0 $target $balance_pad_slew]
        }
    }
    foreach leaf $leaves {
        if {abs([lindex [tree_arrival $leaf] 0] - $target) > $balance_tolerance} {
            incr resized [tree_resize $leaf 0 $target $balance_leaf_slew]
        }
    }

    # Take each pad and leaf that lies near the aim one size down where it stays near it, to save power
    # The sizes so far cost 0.28 mW over the tree that the tree stage cut, against a power goal 0.2 mW away.
    foreach inst [concat $pads $leaves] {
        set kept [[$inst getMaster] getName]
        set index [lsearch $balance_sizes $kept]
        if {$index <= 0 || abs([lindex [tree_arrival $inst] 0] - $target) > $balance_tolerance} continue
        $inst swapMaster [[ord::get_db] findMaster [lindex $balance_sizes $index-1]]
        set slew_limit [expr {[info exists is_leaf($inst)] ? $balance_leaf_slew : $balance_pad_slew}]
        if {abs([lindex [tree_arrival $inst] 0] - $target) > $balance_tolerance || [tree_slew $inst] > $slew_limit} {
            $inst swapMaster [[ord::get_db] findMaster $kept]
        } else {
            incr resized
        }
    }

    # Delay the leaves that no size brings near the aim, such as a lone register's, by one buffer each
    foreach leaf $leaves {
        set driver [[[$leaf findITerm A] getNet] getFirstOutput]
        if {[string match clock_free_delay_* [[$driver getInst] getName]]} continue
        if {[lindex [tree_arrival $leaf] 0] > $target - $balance_delay_lead} continue
        tree_delay $leaf
        incr resized
    }
    global_connect
    puts [format "$flow(stage): balance round %d: free leaves from %.3f to %.3f ns, aim %.3f ns, %d pads and leaves resized" \
        $round [lindex $means 0 0] [lindex $means end 0] $target $resized]
    if {!$resized} break

    # Legalize the resized cells alone and reroute their nets
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $kept [$inst getName]]} continue
        if {[dict get $kept [$inst getName]] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    reroute_changed $before "balance round $round"
}

# Repair from extracted parasitics, then reroute the nets that changed
# Each round frees the test ports for the slew repair, as at global route, since sign-off holds their
# trees to the same limits. Slew is held 20% under the limit, because sign-off's extraction read 1.006 ns
# on a net that this extraction put under the 10% margin of the SDC's 1.0 ns.
for {set round 1} {$round <= $rounds} {incr round} {
    set status [repair_status]
    dict with status {}
    puts [format "$flow(stage): round %d: %d antenna nets, %d slew or load misses, setup WNS %.3f, hold WNS %.3f ns" \
        $round $antennas $electrical $setup $hold]
    if {!$antennas && !$electrical && $setup >= 0 && $hold >= 0} break

    # Repair setup on the failing paths alone, and broadly only after a round that left setup failing
    # The broad repair buffered about 1,300 nets that met, to mend five ends that missed by 0.1 ns.
    set scope [expr {$round > 1 && $setup < 0 ? "" : "-few_cells"}]

    set before [net_connections]
    global_route -start_incremental
    if {$antennas} {
        repair_antennas $kit(diode_cell) -ratio_margin 20
    }
    unset_case_analysis [get_ports $flow(test_ports)]
    repair_design -slew_margin 20 -cap_margin 10
    read_constraints
    set_propagated_clock [all_clocks]
    repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -hold_missed_only {*}$scope
    detailed_placement
    check_placement -verbose
    reroute_changed $before "round $round"
}
