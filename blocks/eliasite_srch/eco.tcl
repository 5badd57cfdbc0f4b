# Eliasite-SRCH repairs on the routed layout

set rounds [flow_env FLOW_ECO_ROUNDS 3]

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
