# Clock tree

source flow/setup.tcl
read_stage_at_corners place $flow(corners)
read_constraints
set_routing_layers {*}$flow(routing_layers)
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set block [ord::get_db_block]

# Split the clock gates whose registers spread far, before the tree is built
source $flow(block)/gate_split.tcl

# Build the trees by the block's clock plan
source $flow(block)/clock.tcl

# Buffer every clock net that still reaches a register straight from its port or gate
# The tree builder can leave a clock of ten registers or fewer without a tree
set clock_cells [concat $kit(clock_buffers) $kit(clock_root)]
set bare_nets {}
foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]

    # Spare flops hang on their spare gate alone, which holds them off until a change enables it
    if {[string match $flow(spare_prefix)* [[$iterm getInst] getName]]} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_cells} {
        dict set bare_nets [$net getName] 1
    }
}
foreach name [dict keys $bare_nets] {
    set buffer [insert_buffer -net $name -buffer_cell [lindex $kit(clock_buffers) 1] -buffer_name clock_leaf]
    puts "cts: $name reached registers with no tree, now behind [get_full_name $buffer]"
}
puts "cts: [dict size $bare_nets] clock nets without a tree mended"

# Give the scan enable a buffer tree and buffer the other test ports
# Repair leaves nets under case analysis alone, so the ports are freed for this one repair.
unset_case_analysis [get_ports $flow(test_ports)]
estimate_parasitics -placement
repair_design

# Count the buffers below the scan enable and the largest fanout among them
set scan_nets [list [[$block findBTerm $flow(scan_enable)] getNet]]
set scan_buffers 0
set scan_sinks 0
set scan_fanout 0
while {[llength $scan_nets]} {
    set scan_nets [lassign $scan_nets net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
            incr scan_sinks
            continue
        }
        incr scan_buffers
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend scan_nets [$output getNet] }
        }
    }
    set scan_fanout [expr {max($scan_fanout, $loads)}]
}
puts "cts: $flow(scan_enable) reaches $scan_sinks pins through $scan_buffers buffers, largest fanout $scan_fanout"
if {$scan_buffers == 0 || $scan_fanout > $flow(scan_enable_fanout)} {
    error "cts: $flow(scan_enable) has no buffer tree fit for its $scan_sinks loads"
}

# Time ports against the built tree, since the SDC's port budgets count from the mean register latency
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Compare each macro's clock pins with the registers that capture its read data, by late rising arrival
set reports $flow(build)/reports
file mkdir $reports
set balance [open $reports/cts_macro_clock.txt w]
set worst_offset 0.0
set compared 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set read_pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set captures [get_fanout -from $read_pins -endpoints_only -only_cells]
    set capture_times {}
    foreach cell $captures {
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] { lappend capture_times [get_property $pin arrival_max_rise] }
    }
    if {![llength $capture_times]} {
        puts $balance [format "%-36s no register captures its read data" $name]
        set worst_offset inf
        continue
    }
    incr compared
    set capture_mean [expr {[tcl::mathop::+ {*}$capture_times] / [llength $capture_times]}]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] {
        set offset [expr {[get_property $pin arrival_max_rise] - $capture_mean}]
        set worst_offset [expr {abs($offset) > abs($worst_offset) ? $offset : $worst_offset}]
        puts $balance [format "%-36s %-6s %+.3f ns from its %d capture registers" $name [get_property $pin lib_pin_name] $offset [llength $capture_times]]
    }
}
close $balance
puts [format "cts: macro clock pins lie at most %+.3f ns from their capture registers" $worst_offset]
if {!$compared || abs($worst_offset) > $flow(macro_clock_offset)} {
    error "cts: a macro clock pin is [format %.3f $worst_offset] ns from the registers that capture its read data"
}

# Repair slew after the tree, then setup and hold at both corners
repair_design
repair_timing -setup -hold -hold_margin $flow(hold_margin) {*}$flow(cts_repair)

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report the tree and the timing at each corner
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_stage cts

# Stop on untimed endpoints, illegal macros or loose supplies
source flow/checks.tcl

save_stage cts
