# Reset assertion spread of each domain

source $::env(CHECK_KIT)/kit.tcl
set corner $::env(CHECK_CORNER)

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
if {$spare_prefix eq ""} { error "reset_spread: no spare cell prefix given" }

# Time the assertion through each synchronizer's clear-to-output arc
# Static timing stops at a register's clear pin unless these arcs are enabled, and the SDC's bound on the
# reset ports then ends at the synchronizers.
set sta_preset_clear_arcs_enabled 1

# Judge each domain against the fastest clock that receives its reset notice
# CHECK_DOMAINS holds one entry a domain: reset port, its own clock, the clocks that receive its notice.
set failed 0
foreach {port clock receivers} $::env(CHECK_DOMAINS) {
    set period [tcl::mathfunc::min {*}[lmap receiver $receivers { get_property [get_clocks $receiver] period }]]
    set earliest ""
    set latest ""
    set first_pin ""
    set last_pin ""
    set count 0
    set spares 0
    foreach pin [all_registers -clock $clock -async_pins] {
        set name [get_full_name $pin]

        # Leave out a spare flop whose clear is tied off, since no reset port reaches it until a change wires it
        if {[string match $spare_prefix* $name]} {
            set net [[$block findITerm $name] getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver ne "NULL" && [regexp {__conb_\d+$} [[[$driver getInst] getMaster] getName]]} {
                incr spares
                continue
            }
        }
        tee -variable arrivals -quiet [list report_arrival $pin]

        # Take the unclocked falling arrival, which only the reset port launches
        set arrival ""
        foreach line [split $arrivals "\n"] {
            if {[string trim $line] eq "" || [string match "*(*" $line]} continue
            if {![regexp {^\s*r\s+\S+:\S+\s+f\s+\S+:(\S+)\s*$} $line -> late]} {
                error "reset_spread: $name: unread arrival line '$line'"
            }
            if {$late ne "---"} { set arrival $late }
        }
        if {$arrival eq ""} {
            error "reset_spread: $name has no arrival from $port"
        }

        incr count
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival; set first_pin $name }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival; set last_pin $name }
    }
    if {$count == 0} {
        error "reset_spread: no register of $clock has a clear or preset pin"
    }

    set spread [expr {$latest - $earliest}]
    set verdict pass
    if {$spread >= $period} {
        set verdict FAIL
        incr failed
    }
    puts [format "reset_spread: %s %s: %d clear and preset pins of %s, %.3f to %.3f ns, spread %.3f ns against %.3f ns of %s: %s" \
        $corner $port $count $clock $earliest $latest $spread $period [join $receivers ", "] $verdict]
    puts "reset_spread:   earliest $first_pin"
    puts "reset_spread:   latest $last_pin"
    if {$spares} { puts "reset_spread:   $spares spare flops with their clear tied off left out" }
}

if {$failed} {
    error "reset_spread: $corner: $failed domains spread their reset over a receiving period or more"
}
puts "reset_spread: $corner: every domain asserts its reset within a receiving period"
