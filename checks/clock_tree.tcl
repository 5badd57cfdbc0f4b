# Clock trees of the routed layout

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
set spare_prefix $::env(CHECK_SPARE_PREFIX)
if {$spare_prefix eq ""} { error "clock_tree: no spare cell prefix given" }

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

# A spare flop that a change clocks from a tree as a register of its own counts as a register
set spares_taken [expr {[info exists ::env(CHECK_SPARES_TAKEN)] ? $::env(CHECK_SPARES_TAKEN) : ""}]
if {[llength $spares_taken]} {
    puts "clock_tree: [llength $spares_taken] spare flops that the change clocks counted as registers: [join $spares_taken {, }]"
}

proc is_spare {name} {
    set instance [lindex [split $name /] 0]
    return [expr {[string match $::spare_prefix* $instance] && $instance ni $::spares_taken}]
}

# Note the register clock pins and the masters that own them
set register_clocks [dict create]
set sequential [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    dict set register_clocks [string map {\\ {}} [get_full_name $pin]] 1
    dict set sequential [[[$iterm getInst] getMaster] getName] 1
}

# Walk each clock from its port through buffers, inverters and clock gates, one level a cell
# Any other cell that the clock reaches is a use that this walk cannot time or count, so it fails the check.
set cells_out [open $::env(CHECK_TREE_CELLS) w]
puts $cells_out "clock\tinstance\tmaster\tkind\tlevel"
set sinks_out [open $::env(CHECK_SINKS) w]
puts $sinks_out "clock\tpin\tmaster\tkind\tlevel"
set unknown {}
set miscounted {}
set misplaced {}
set spares_reached [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set nets {}
    foreach source [get_property $clock sources] {
        lappend nets [[$block findBTerm [get_full_name $source]] getNet] 0
    }
    set cells 0
    set registers 0
    set spare_gates 0
    set spare_flops 0
    while {[llength $nets]} {
        set nets [lassign $nets net level]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                puts $sinks_out [join [list $name [$bterm getName] - "output port" $level] \t]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set instance [string map {\\ {}} [$inst getName]]
            set pin $instance/[[$iterm getMTerm] getName]

            # Classify the master once
            if {![info exists kind_of($master)]} {
                set lib_cell [get_lib_cells -quiet */$master]
                if {[regexp {__s?dlclkp_\d+$} $master]} {
                    set kind_of($master) gate
                } elseif {[llength $lib_cell] == 1 && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
                    set kind_of($master) tree
                } else {
                    set kind_of($master) other
                }
            }

            # Stop at a spare gate, whose loads must be spare flops' clock pins with no leaf between
            # Its enable is tied low, so a buffer below it would be a tree cell that no register needs, and
            # any other load would be a register that never sees a clock.
            set kind $kind_of($master)
            set by_clock [expr {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"}]
            if {$by_clock && [is_spare $instance]} {
                puts $cells_out [join [list $name $instance $master "spare gate" [expr {$level + 1}]] \t]
                dict set spares_reached $instance 1
                incr spare_gates
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    foreach load [[$output getNet] getITerms] {
                        if {![$load isInputSignal]} continue
                        set load_instance [string map {\\ {}} [[$load getInst] getName]]
                        set load_master [[[$load getInst] getMaster] getName]
                        set load_pin $load_instance/[[$load getMTerm] getName]
                        if {[dict exists $register_clocks $load_pin] && [is_spare $load_instance]} {
                            puts $sinks_out [join [list $name $load_pin $load_master "spare register clock" [expr {$level + 1}]] \t]
                            dict set spares_reached $load_instance 1
                            incr spare_flops
                        } else {
                            lappend misplaced "spare gate $instance drives $load_pin ($load_master), not a spare flop's clock pin"
                        }
                    }
                }
                continue
            }

            # Pass through a tree cell, or a gate by its clock pin
            if {$kind eq "tree" || $by_clock} {
                puts $cells_out [join [list $name $instance $master $kind [expr {$level + 1}]] \t]
                incr cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] [expr {$level + 1}] }
                }
                continue
            }

            # Take a register only from a leaf, never straight from a gate
            # The tree builder puts a leaf under every gate but the spares, so a bare one is a tree left
            # unfinished or a spare gate under another name.
            set driver [$net getFirstOutput]
            if {[dict exists $register_clocks $pin] && $driver ne "NULL"
                    && [regexp {__s?dlclkp_\d+$} [[[$driver getInst] getMaster] getName]]} {
                lappend misplaced "clock gate [string map {\\ {}} [[$driver getInst] getName]] drives $pin with no leaf buffer"
            }

            # Take a spare flop only from its spare gate
            if {[dict exists $register_clocks $pin] && [is_spare $instance]} {
                lappend misplaced "spare flop pin $pin hangs on [$net getName], not on a spare gate's output"
                continue
            }

            # End the walk at a register, macro or diode
            if {[dict exists $register_clocks $pin]} {
                set kind [expr {[[$inst getMaster] isBlock] ? "SRAM clock" : "register clock"}]
                incr registers
            } elseif {[dict exists $sequential $master]} {
                set kind "register data"
            } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                set kind "antenna diode"
            } else {
                lappend unknown "$name at $pin ($master)"
                continue
            }
            puts $sinks_out [join [list $name $pin $master $kind $level] \t]
        }
    }
    puts "clock_tree: $name: $cells tree cells and gates, $registers register and macro clock pins reached from the port"
    if {$spare_gates} { puts "clock_tree: $name: $spare_gates spare gates and $spare_flops spare flops, counted apart" }

    # Compare the walk with the timer's own list of the clock's registers, spares apart
    set timed 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![is_spare [get_full_name $pin]]} { incr timed }
    }
    if {$registers != $timed} {
        puts "clock_tree: $name reaches $registers register clock pins through its tree, but the timer counts $timed"
        lappend miscounted $name
    }
}
close $cells_out
close $sinks_out

# Find the spare gates and flops that no clock reached
foreach inst [$block getInsts] {
    set instance [string map {\\ {}} [$inst getName]]
    if {![is_spare $instance] || [dict exists $spares_reached $instance]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_\d+$} $master] || [dict exists $sequential $master]} {
        lappend misplaced "spare $instance ($master) is reached by no clock through a spare gate"
    }
}

foreach entry [lrange $unknown 0 19] { puts "clock_tree: unknown cell on a clock: $entry" }
foreach entry [lrange $misplaced 0 19] { puts "clock_tree: $entry" }
if {[llength $unknown] || [llength $miscounted] || [llength $misplaced]} {
    error "clock_tree: [llength $unknown] clock loads of unknown cells, [llength $miscounted] clocks miscounted,\
        [llength $misplaced] spare cells or gates out of their pattern"
}
puts "clock_tree: wrote $::env(CHECK_TREE_CELLS) and $::env(CHECK_SINKS)"

# Write each register's clock, tree root and latest arrival
# Spare flops are left out, since their gate's enable is tied low and the timer gives them no arrival or a
# constant one, which must not move the insertion delay or the skew.
set out [open $::env(CHECK_OUT) w]
puts $out "clock\troot\tpin\tlatency_ns"
foreach clock [all_clocks] {
    set count 0
    set held 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clock_tree: no net on [get_full_name $pin]" }
        if {[is_spare [[$iterm getInst] getName]]} {
            incr held
            continue
        }
        puts $out [format "%s\t%s\t%s\t%.4f" [get_name $clock] [tree_root [$iterm getNet]] [get_full_name $pin] \
            [get_property $pin arrival_max_rise]]
        incr count
    }
    puts "clock_tree: [get_name $clock]: $count register clock pins, $held spare flop clock pins left out"
}
close $out
puts "clock_tree: wrote $::env(CHECK_OUT)"

# Compare each macro's clock pins with the registers that capture its read data, by late rising arrival
set macros_out [open $::env(CHECK_MACRO_CLOCKS) w]
puts $macros_out "instance\tpin\tlatency_ns\tcapture_registers\tcapture_mean_ns\toffset_ns"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set read_pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set capture_times {}
    foreach cell [get_fanout -from $read_pins -endpoints_only -only_cells] {
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] { lappend capture_times [get_property $pin arrival_max_rise] }
    }
    if {![llength $capture_times]} { error "clock_tree: no register captures the read data of $name" }
    set capture_mean [expr {[tcl::mathop::+ {*}$capture_times] / [llength $capture_times]}]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        puts $macros_out [format "%s\t%s\t%.4f\t%d\t%.4f\t%+.4f" [string map {\\ {}} $name] [get_property $pin lib_pin_name] $arrival \
            [llength $capture_times] $capture_mean [expr {$arrival - $capture_mean}]]
    }
}
close $macros_out
puts "clock_tree: wrote $::env(CHECK_MACRO_CLOCKS)"
