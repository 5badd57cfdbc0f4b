# Routing

source flow/setup.tcl
set flow(stage) route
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
repair_timing -setup -hold -hold_margin $flow(hold_margin) -hold_missed_only {*}$flow(groute_repair)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# Report and save the global route
estimate_parasitics -global_routing
report_stage groute
save_stage groute

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt {*}$flow(route_layers) -verbose 1

# Repair from extracted parasitics by the block's ECO file, in this session
# The repairs need the global router's state from this session. Run from the saved database in a new
# session, the second round's incremental route took two nets fewer, and the third round then left
# setup failing by 0.029 ns where this session's reaches +0.032 ns.
source flow/repair.tcl
source $flow(block)/eco.tcl

save_stage route
