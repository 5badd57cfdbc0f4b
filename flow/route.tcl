# Routing: global route, antennas, detailed route, fill, slack from per-layer RC

source flow/setup.tcl
read_stage_at_corners cts $flow(corners)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set reports $flow(build)/reports
file mkdir $reports

# Route signals and clocks on met1 to met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Take capacity off the lower layers for the global route alone
# The placer never reads these, so it does not inflate the cells for them
set_global_routing_layer_adjustment met1 [flow_env FLOW_GRT_MET1 0.45]
set_global_routing_layer_adjustment met2 [flow_env FLOW_GRT_MET2 0.35]
set_global_routing_layer_adjustment met3-met4 [flow_env FLOW_GRT_MET3_MET4 0.10]

# Route globally
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# Repair antennas on the global routes, with diodes and a margin below the ratios
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# Repair on the global routes, keeping slew margin for the antenna cells that detailed routing adds
# The margin also covers the estimate, which read 0.83 ns on a long scan input net that sign-off put at 1.10
# Repair leaves nets under case analysis alone, so the scan and test paths are freed for the slew repair
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin [flow_env FLOW_ROUTE_SLEW_MARGIN 30] -cap_margin 20
read_constraints
set_propagated_clock [all_clocks]
repair_timing -setup -hold -hold_margin [flow_env FLOW_HOLD_MARGIN 0.1]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# Report and save the global route
estimate_parasitics -global_routing
report_stage groute
save_stage groute

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set violations [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $violations antenna violations after detailed routing"

# Fill the rows and join the fillers to the supplies
filler_placement $kit(fill_cells)
global_connect
check_placement -verbose

# Estimate slack from the routes with the extraction rules' per-layer RC
estimate_parasitics -global_routing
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
