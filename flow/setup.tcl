# Flow setup

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Stop when make left out a setting that names the block or its files
proc flow_need {name} {
    set value [flow_env $name ""]
    if {$value eq ""} { error "flow: $name is not set, run the stage through make" }
    return $value
}

set flow(build) [flow_env FLOW_BUILD build/flow]
set flow(kit) [flow_env FLOW_KIT build/kit]
set flow(block) [flow_need FLOW_BLOCK_DIR]
set flow(top) [flow_need FLOW_TOP]
set flow(sdc) [flow_need FLOW_SDC]
set flow(threads) [flow_env THREADS 4]
source $flow(kit)/kit.tcl

# Name spare cells by a prefix that the block may change
set flow(spare_prefix) spare_

# Read the block's settings, which give the corners and each stage's values
source $flow(block)/setup.tcl

set_thread_count $flow(threads)

# Read the views of one stage's database or of the netlist
proc read_views {} {
    global flow kit
    foreach lib $kit(libs,$flow(corner)) { read_liberty $lib }
}

proc read_netlist {netlist} {
    global flow kit
    read_lef $kit(tech_lef)
    foreach lef $kit(cell_lefs) { read_lef $lef }
    foreach lef $kit(macro_lefs) { read_lef $lef }
    read_views
    read_verilog $netlist
    link_design $flow(top)
}

proc read_stage {stage} {
    global flow
    read_views
    read_db $flow(build)/$stage.odb
}

# Read a stage's database with the views and wire values of several corners
proc read_stage_at_corners {stage corners} {
    global flow kit
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $kit(libs,$corner) { read_liberty -corner $corner $lib }
    }
    read_db $flow(build)/$stage.odb
    set_dont_use $kit(dont_use)

    set_wire_values $corners
}

# Give each line of a corner's wire values that corner, since the kit's files name none
proc set_wire_values {corners} {
    global kit
    foreach corner $corners {
        set file [open $kit(rc,$corner)]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^set_(layer|wire)_rc } $line]} { {*}$line -corner $corner }
        }
        close $file
    }
}

# Wire values, cells kept out and the SDC of the mode
proc set_timing_context {} {
    global flow kit
    source $kit(rc,$flow(corner))
    set_dont_use $kit(dont_use)
    read_constraints
}

# Read the SDC and stop on any timer warning, such as a name that matches nothing
# or an exception whose list came out empty, because the timer only warns and goes on
proc read_constraints {} {
    global flow
    tee -variable messages [list read_sdc $flow(sdc)]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
    if {[llength $warnings]} {
        foreach line $warnings { puts "flow: FAIL unmatched constraint in $flow(sdc): $line" }
        error "flow: $flow(sdc) has [llength $warnings] constraints that match nothing or do nothing"
    }
}

# Save a stage as a database and a DEF
proc save_stage {stage} {
    global flow
    write_db $flow(build)/$stage.odb
    write_def $flow(build)/$stage.def
    write_verilog $flow(build)/$stage.v
    puts "flow: wrote $flow(build)/$stage.odb, $stage.def and $stage.v"
}

# Report setup and hold at every corner, with one summary line for the table of runs
proc report_stage {stage} {
    global flow
    set reports $flow(build)/reports
    file mkdir $reports
    set summary [open $reports/${stage}_summary.txt w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set line [format "%s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f ns" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        puts $summary "$stage $line"
        puts "$stage: $line"
        report_checks -scenes $corner -path_delay max -group_path_count 10 -format end > $reports/${stage}_${corner}_setup_ends.rpt
        report_checks -scenes $corner -path_delay min -group_path_count 10 -format end > $reports/${stage}_${corner}_hold_ends.rpt
    }
    close $summary
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_design_area
}
