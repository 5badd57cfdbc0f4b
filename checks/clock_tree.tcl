# Clock arrival at every register of the routed layout

source $::env(CHECK_KIT)/kit.tcl
set corner ss_100C_1v60

# Read the layout, views, constraints and extracted parasitics
read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) { read_lef $lef }
foreach lef $kit(macro_lefs) { read_lef $lef }
foreach lib $kit(libs,$corner) { read_liberty $lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]

# List the drivers that the parasitics leave out
tee -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} { dict set unannotated [string map {\\ {}} $pin] 1 }
}

# Trace a clock net back through buffers and inverters to the gate or port that drives its tree
proc tree_root {net} {
    global root_of
    set name [$net getName]
    if {[info exists root_of($name)]} { return $root_of($name) }
    set root $name
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    } else {
        set driver_pin [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
    }
    if {[dict exists $::unannotated [string map {\\ {}} $driver_pin]]} {
        error "clock_tree: clock net $name has no extracted parasitics"
    }
    if {$driver ne "NULL" && [regexp {__(clk)?(buf|inv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set root [tree_root [$input getNet]] }
    }
    set root_of($name) $root
    return $root
}

# Write each register's clock, tree root and latest arrival
set out [open $::env(CHECK_OUT) w]
puts $out "clock\troot\tpin\tlatency_ns"
foreach clock [all_clocks] {
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clock_tree: no net on [get_full_name $pin]" }
        puts $out [format "%s\t%s\t%s\t%.4f" [get_name $clock] [tree_root [$iterm getNet]] [get_full_name $pin] \
            [get_property $pin arrival_max_rise]]
        incr count
    }
    puts "clock_tree: [get_name $clock]: $count register clock pins"
}
close $out
puts "clock_tree: wrote $::env(CHECK_OUT)"
