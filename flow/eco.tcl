# Engineering change on the routed layout

source flow/setup.tcl
set flow(stage) final
read_stage_at_corners route $flow(corners)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set_routing_layers {*}$flow(routing_layers)
foreach {layers adjustment} $flow(groute_adjustments) { set_global_routing_layer_adjustment $layers $adjustment }
set reports $flow(build)/reports
file mkdir $reports
set block [ord::get_db_block]

source flow/repair.tcl

# List every cell with its master, fillers aside
proc cell_masters {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [$inst getName]]} continue
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

# Note the cells before the change
set cells_before [cell_masters]

# Take out any fillers, so that new and resized cells find room
remove_fillers

# Apply the patches, legalize their cells and reroute the nets they touched
# Cells that a patch left alone are locked while it is legalized, so that only new and resized cells move.
set patches [flow_env FLOW_ECO_PATCHES ""]
foreach patch $patches {
    puts "eco: patch $patch"
    set before [net_connections]
    set kept [cell_masters]
    global_route -start_incremental
    source $patch
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $kept $name]} continue
        if {[dict get $kept $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    reroute_changed $before [file rootname [file tail $patch]]
}

# Repair what is left by the block's own ECO file, unless the change must keep the base layers
if {[flow_env FLOW_ECO_REPAIRS 1]} {
    source $flow(block)/eco.tcl
}

# Stop on any antenna violation left, by the rules that sign-off reads
set violations [check_antennas -report_file $reports/final_antennas.rpt]
puts "eco: $violations antenna violations after detailed routing"
if {$violations} {
    error "eco: $violations nets break an antenna rule after the change"
}

# Fill the rows and join the fillers to the supplies
filler_placement $kit(fill_cells)
global_connect
check_placement -verbose

# Report slack and limits from the extracted routes
extract_corners
report_stage final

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
    puts "eco: [llength $ends] $side endpoints at $corner, the 500 worst in final_estimate_${side}_${corner}.tsv"
}

# Write what the change did: cells added, removed and resized, nets rerouted, slack before and after
set cells_after [cell_masters]
set added 0
set resized 0
dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[dict get $cells_before $name] ne $master} {
        incr resized
    }
}
set removed [llength [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]]
set change [open $reports/eco_changes.txt w]
set lines [list "patches: [expr {[llength $patches] ? $patches : "none"}]" \
    "cells added $added, removed $removed, resized $resized" \
    "nets changed and rerouted $flow(rerouted)"]
if {[info exists flow(status_before)]} {
    dict with flow(status_before) {
        lappend lines [format "before: %d antenna nets, %d slew or load misses, setup WNS %.3f, hold WNS %.3f ns" \
            $antennas $electrical $setup $hold]
    }
}
foreach scene [sta::scenes] {
    lappend lines [format "after at %s: setup WNS %.3f, hold WNS %.3f ns" [$scene name] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
foreach line $lines {
    puts $change $line
    puts "eco: $line"
}
close $change

# Stop on untimed endpoints, illegal macros or loose supplies
source flow/checks.tcl

save_stage final

# Keep the 500 worst setup endpoints by the per-layer RC estimate, for its correlation with extracted slack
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
puts "eco: setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns by the per-layer RC estimate, the 500 worst endpoints in final_rc_estimate_max_$corner.tsv"
