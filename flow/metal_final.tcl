# Metal-only change: the changed layout

source flow/setup.tcl
source [flow_need FLOW_PNR_HOOKS]
set flow(stage) final
read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) { read_lef $lef }
foreach lef $kit(macro_lefs) { read_lef $lef }
define_corners {*}$flow(corners)
foreach corner $flow(corners) {
    foreach lib $kit(libs,$corner) { read_liberty -corner $corner $lib }
}
read_def $flow(build)/metal_splice.def
set_dont_use $kit(dont_use)
set_wire_values $flow(corners)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $flow(build)/reports
file mkdir $reports
set block [ord::get_db_block]
source flow/repair.tcl

# Stop on an open, a dead end or a ring in the wires by metal alone
# A net cut back from a lost pin keeps its old route up to the held layers, which now ends nowhere, so dead ends
# are allowed on those nets alone.
set trimmed {}
set file [open $flow(build)/metal_nets.txt]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "trimmed"} { lappend trimmed [lindex $line 1] }
}
close $file
set faults 0
set stubs 0
foreach fault [pnr_wiring_faults] {
    lassign $fault kind net layer
    if {$kind eq "dead_end" && $net in $trimmed} {
        incr stubs
    } else {
        incr faults
        puts "metal: FAIL $kind on $net, $layer"
    }
}
puts "metal: $faults wiring faults, and $stubs dead ends on the [llength $trimmed] nets cut back"
if {$faults} { error "metal: $faults wiring faults after the change" }

# Stop on a rule violation of the routes, which the change's own nets may have brought
set violations 0
foreach violation [pnr_rule_violations $reports/final_drc.rpt] {
    lassign $violation kind net
    if {$kind eq "dead_end" && $net in $trimmed} continue
    incr violations
    puts "metal: FAIL $kind on $net"
}
puts "metal: $violations routing rule violations, dead ends of the nets cut back aside"
if {$violations} { error "metal: $violations routing rule violations after the change" }

# Stop on any antenna violation, by the rules that sign-off reads
# A violation is mended by rows for a spare diode in the change's table, and the stage is run again.
set violations [check_antennas -report_file $reports/final_antennas.rpt]
puts "metal: $violations antenna violations"
if {$violations} { error "metal: $violations nets break an antenna rule after the change" }

# Report slack and limits from the extracted routes
extract_corners
report_stage final
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "metal: $electrical slew or load misses"

# Keep the 500 worst setup endpoints at the slow corner and hold endpoints at the fast one
foreach {side corner} [list max [lindex $flow(corners) 0] min [lindex $flow(corners) 1]] {
    set file [open $reports/final_estimate_${side}_${corner}.tsv w]
    puts $file "endpoint\tslack_ns"
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
    set ranked [lsort -real -index 0 [lmap end $ends { list [$end slack] [get_full_name [$end endpoint]] }]]
    foreach row [lrange $ranked 0 499] {
        puts $file [format "%s\t%.4f" [lindex $row 1] [sta::time_sta_ui [lindex $row 0]]]
    }
    close $file
}

# Stop on untimed endpoints, illegal macros or loose supplies
source flow/checks.tcl

save_stage final

# Keep the 500 worst setup endpoints by the per-layer RC estimate, for its correlation with extracted slack
# The layout comes from a DEF and has no global routes, so they are made again as the route stage made them,
# from the saved layout with its wires taken off
$block destroyNetWires
set_routing_layers {*}$flow(routing_layers)
foreach {layers adjustment} $flow(groute_adjustments) { set_global_routing_layer_adjustment $layers $adjustment }
global_route -congestion_report_file $reports/final_congestion.rpt
estimate_parasitics -global_routing
set corner [lindex $flow(corners) 0]
set file [open $reports/final_rc_estimate_max_$corner.tsv w]
puts $file "endpoint\tslack_ns"
set ends [find_timing_paths -path_delay max -scenes $corner -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap end $ends { list [$end slack] [get_full_name [$end endpoint]] }]]
foreach row [lrange $ranked 0 499] {
    puts $file [format "%s\t%.4f" [lindex $row 1] [sta::time_sta_ui [lindex $row 0]]]
}
close $file
