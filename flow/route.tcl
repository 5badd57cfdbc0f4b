# Routing

source flow/setup.tcl
read_stage_at_corners cts $flow(corners)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set reports $flow(build)/reports
file mkdir $reports

# Restitch the scan chains along the clock leaves
# Chains stitched before the tree change clock leaf about 6,000 times, and each change puts
# a shift path across the skew between two leaves.
source flow/scan_restitch.tcl

# Set the routing layers and the global route's layer adjustments
set_routing_layers {*}$flow(routing_layers)
foreach {layers adjustment} $flow(groute_adjustments) { set_global_routing_layer_adjustment $layers $adjustment }

# Route globally
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# Repair antennas on the global routes, with diodes and a margin below the ratios
repair_antennas $kit(diode_cell) -iterations $flow(antenna_iterations) -ratio_margin $flow(antenna_ratio_margin)
check_placement -verbose

# Repair on the global routes
# Repair leaves nets under case analysis alone, so the test ports are freed for the slew repair.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports $flow(test_ports)]
repair_design -slew_margin $flow(groute_slew_margin) -cap_margin $flow(groute_cap_margin)
read_constraints
set_propagated_clock [all_clocks]
# Pad only the ends that miss the hold margin. Repair otherwise also pads ends that meet it, for
# coupling that sign-off does not time, which took 295 buffers in one run.
repair_timing -setup -hold -hold_margin $flow(hold_margin) -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# Report and save the global route
estimate_parasitics -global_routing
report_stage groute
save_stage groute

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt {*}$flow(route_layers) -verbose 1

# Extract the routes with each corner's rules, as sign-off does, and time them from the result
proc extract_corners {} {
    global flow kit
    foreach corner $flow(corners) {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit(rules,$corner)
        write_spef $flow(build)/route_$corner.spef
        read_spef -corner $corner $flow(build)/route_$corner.spef
    }

    # Restore each corner's wire values for the estimates that follow. Extraction leaves
    # them on the last rules file read, the fast corner's, which the slow corner then used.
    set_wire_values $flow(corners)
}

# Pins, places and cells on every signal net, to find the nets that a repair changed
proc net_connections {} {
    set connections [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

# Count slew and capacitance misses against the Liberty and SDC limits
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Repair the routed design from extracted parasitics, then reroute the nets it changed
# Each round frees the scan and test ports for the slew repair, as at global route, since
# sign-off holds their trees to the same limits
set block [ord::get_db_block]
for {set round 1} {$round <= $flow(eco_rounds)} {incr round} {
    extract_corners
    set antennas [check_antennas]
    unset_case_analysis [get_ports $flow(test_ports)]
    set electrical [electrical_misses]
    read_constraints
    set_propagated_clock [all_clocks]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "route: round %d: %d antenna nets, %d slew or load misses, setup WNS %.3f, hold WNS %.3f ns" \
        $round $antennas $electrical $setup $hold]
    if {!$antennas && !$electrical && $setup >= 0 && $hold >= 0} break

    # Repair setup on the failing paths alone, and broadly only after a round that left setup failing
    # The broad repair buffered about 1,300 nets that met, to mend five ends that missed by 0.1 ns.
    set scope [expr {$round > 1 && $setup < 0 ? "" : "-few_cells"}]

    set before [net_connections]
    global_route -start_incremental
    if {$antennas} {
        repair_antennas $kit(diode_cell) -ratio_margin $flow(eco_antenna_margin)
    }
    unset_case_analysis [get_ports $flow(test_ports)]
    repair_design -slew_margin $flow(eco_slew_margin) -cap_margin $flow(eco_cap_margin)
    read_constraints
    set_propagated_clock [all_clocks]
    repair_timing -setup -hold -setup_margin $flow(eco_setup_margin) \
        -hold_margin $flow(eco_hold_margin) -hold_missed_only {*}$scope
    detailed_placement
    check_placement -verbose

    # Take the wires off every changed net so that the incremental routes replace them
    set after [net_connections]
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "route: round $round: $rerouted routed nets changed and rerouted"
    global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
    detailed_route -output_drc $reports/route_drc.rpt {*}$flow(route_layers) -verbose 1
}

# Stop on any antenna violation left, by the rules that sign-off reads
set violations [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $violations antenna violations after detailed routing"
if {$violations} {
    error "route: $violations nets break an antenna rule after [expr {$round - 1}] rounds of repair"
}

# Fill the rows and join the fillers to the supplies
filler_placement $kit(fill_cells)
global_connect
check_placement -verbose

# Report slack and limits from the extracted routes
extract_corners
report_stage route

# Keep the 500 worst setup endpoints at the slow corner and hold endpoints at the fast one
foreach {side corner} [list max [lindex $flow(corners) 0] min [lindex $flow(corners) 1]] {
    set file [open $reports/route_estimate_${side}_${corner}.tsv w]
    puts $file "endpoint\tslack_ns"
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
    set ranked [lsort -real -index 0 [lmap end $ends { list [$end slack] [get_full_name [$end endpoint]] }]]
    foreach row [lrange $ranked 0 499] {
        puts $file [format "%s\t%.4f" [lindex $row 1] [sta::time_sta_ui [lindex $row 0]]]
    }
    close $file
    puts "route: [llength $ends] $side endpoints at $corner, the 500 worst in route_estimate_${side}_${corner}.tsv"
}

# Stop on untimed endpoints, illegal macros or loose supplies
source flow/checks.tcl

save_stage route

# Keep the 500 worst setup endpoints by the per-layer RC estimate, for its correlation with extracted slack
estimate_parasitics -global_routing
set corner [lindex $flow(corners) 0]
set file [open $reports/route_rc_estimate_max_$corner.tsv w]
puts $file "endpoint\tslack_ns"
set ends [find_timing_paths -path_delay max -scenes $corner -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap end $ends { list [$end slack] [get_full_name [$end endpoint]] }]]
foreach row [lrange $ranked 0 499] {
    puts $file [format "%s\t%.4f" [lindex $row 1] [sta::time_sta_ui [lindex $row 0]]]
}
close $file
puts "route: setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns by the per-layer RC estimate, the 500 worst endpoints in route_rc_estimate_max_$corner.tsv"
