# Repair on the routed layout

set flow(rerouted) 0

# Extract the routes with each corner's rules, as sign-off does, and time them from the result
proc extract_corners {} {
    global flow kit
    foreach corner $flow(corners) {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit(rules,$corner)
        write_spef $flow(build)/$flow(stage)_$corner.spef
        read_spef -corner $corner $flow(build)/$flow(stage)_$corner.spef
    }

    # Restore each corner's wire values for the estimates that follow. Extraction leaves
    # them on the last rules file read, the fast corner's, which the slow corner then used.
    set_wire_values $flow(corners)
}

# Extract and count what is left to repair: antenna nets, slew and load misses, setup and hold WNS
# The test ports are freed while the misses are counted, since sign-off holds their trees to the same limits.
proc repair_status {} {
    global flow
    extract_corners
    set antennas [check_antennas]
    unset_case_analysis [get_ports $flow(test_ports)]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    read_constraints
    set_propagated_clock [all_clocks]
    set status [dict create antennas $antennas electrical $electrical \
        setup [sta::time_sta_ui [sta::worst_slack_cmd max]] hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {![info exists flow(status_before)]} { set flow(status_before) $status }
    return $status
}

# List the pins, places and cells of every signal net, to find the nets that a change touched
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

# Take the wires off every net that changed since the given connections, then route those nets again
# Call this after global_route -start_incremental and the change. Repair and insert_buffer take the wires
# off some nets themselves, and new nets have none, so those are rerouted without being unwired here.
proc reroute_changed {before label} {
    global flow
    set block [ord::get_db_block]
    set reports $flow(build)/reports
    set changed 0
    set unwired 0
    dict for {name pins} [net_connections] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        incr changed
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    incr flow(rerouted) $changed
    puts "$flow(stage): $label: $changed nets changed and rerouted, $unwired of them with wires taken off here"
    global_route -end_incremental -congestion_report_file $reports/$flow(stage)_congestion.rpt
    detailed_route -output_drc $reports/$flow(stage)_drc.rpt {*}$flow(route_layers) -verbose 1
}
