# Flow setup, read by every stage

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set flow(build) [flow_env FLOW_BUILD build/flow]
set flow(kit) [flow_env FLOW_KIT build/kit]
set flow(top) [flow_env FLOW_TOP eliasite_srch]
set flow(corner) [flow_env FLOW_CORNER ss_100C_1v60]
set flow(sdc) [flow_env FLOW_SDC constraints/eliasite_srch_func.sdc]
set flow(threads) [flow_env THREADS 4]
source $flow(kit)/kit.tcl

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

# Wire values, cells kept out and the SDC of the mode
proc set_timing_context {} {
    global flow kit
    source $kit(rc,$flow(corner))
    set_dont_use $kit(dont_use)
    read_sdc $flow(sdc)
}

# Save a stage as a database and a DEF
proc save_stage {stage} {
    global flow
    write_db $flow(build)/$stage.odb
    write_def $flow(build)/$stage.def
    puts "flow: wrote $flow(build)/$stage.odb and $stage.def"
}
