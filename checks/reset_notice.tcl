# Reset notices against the crossings they guard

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

# Time the assertion through the set-to-output and clear-to-output arcs
set sta_preset_clear_arcs_enabled 1

# Lift the SDC's hold false path from the reset ports
# The exception leaves every early arrival from a reset port unset, and the guarded side is judged on its
# earliest arrival. No hold check is reported here.
set notices $::env(CHECK_NOTICES)
set ports [lsort -unique [lmap {port notice clock crossings} $notices { set port }]]
unset_path_exceptions -hold -from [get_ports $ports]

# List the drivers that the parasitics leave out
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} { dict set unannotated [string map {\\ {}} $pin] 1 }
}

# Index the registers by their RTL names, without the suffix that synthesis adds
set registers [dict create]
foreach cell [all_registers -cells] {
    regsub {\$.*$} [get_full_name $cell] {} name
    dict lappend registers $name $cell
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name" }
    set cells [dict get $::registers $name]
    if {[llength $cells] != 1} { error "[llength $cells] registers named $name" }
    return [lindex $cells 0]
}

proc register_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    error "[get_full_name $cell] has no pin $name"
}

# Read the arrivals at a pin that no clock launches, which only the reset ports do
# Returns the early and late arrival of each edge, with --- where the edge has none.
proc reset_arrivals {pin} {
    tee -variable text -quiet [list report_arrival -digits 3 $pin]
    set arrivals ""
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s*\(\S+ [\^v]\) r \S+:\S+ f \S+:\S+\s*$} $line]} continue
        if {![regexp {^\s*r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> rise_early rise_late fall_early fall_late]} {
            error "[get_full_name $pin]: unread arrival line '$line'"
        }
        if {$arrivals ne ""} { error "[get_full_name $pin]: two unclocked arrival lines" }
        set arrivals [dict create r [list $rise_early $rise_late] f [list $fall_early $fall_late]]
    }
    if {$arrivals eq ""} { error "[get_full_name $pin] has no arrival from a reset port" }
    return $arrivals
}

# Take the latest or earliest reset arrival at a pin over the given edges
proc reset_arrival {pin bound edges} {
    set arrivals [reset_arrivals $pin]
    set values {}
    foreach edge $edges {
        set value [lindex [dict get $arrivals $edge] [expr {$bound eq "latest" ? 1 : 0}]]
        if {$value ne "---"} { lappend values $value }
    }
    if {$values eq ""} { error "[get_full_name $pin] has no $bound arrival from a reset port" }
    return [tcl::mathfunc::[expr {$bound eq "latest" ? "max" : "min"}] {*}$values]
}

# Time the reset from its port through a source register into its synchronizer
# The synchronizer's input must be fed by the source register alone (tie cells aside, which a spare gate on
# the route may bring), and every net of the path must have extracted parasitics, so that a wrong wire or a
# missing net fails rather than times short.
proc crossing {port source synchronizer bound} {
    set cell [register $source]
    set input [register_pin [register $synchronizer.meta] D]
    foreach pin [get_fanin -to $input -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {$name eq "[get_full_name $cell]/CLK"} continue
        if {![catch {get_property [get_cells -of_objects $pin] ref_name} master] && $master eq $::kit(tie_cell)} continue
        error "[get_full_name $input] is fed from $name, not by $source alone"
    }

    set fanin [dict create]
    foreach pin [get_fanin -to $input -flat] { dict set fanin [get_full_name $pin] 1 }
    set clear {}
    set output {}
    foreach pin [get_pins -of_objects $cell] {
        set name [get_full_name $pin]
        if {[dict exists $::async_pins $name]} { lappend clear $pin }
        if {[get_property $pin direction] eq "output" && [dict exists $fanin $name]} { lappend output $pin }
    }
    if {[llength $clear] != 1} { error "$source has [llength $clear] clear and preset pins" }
    if {[llength $output] != 1} { error "[llength $output] outputs of $source reach [get_full_name $input]" }

    set ends [find_timing_paths -from [get_ports $port] -through $clear -through $output -to $input \
        -path_delay [expr {$bound eq "latest" ? "max" : "min"}] -unconstrained]
    if {[llength $ends] == 0} {
        error "no path from $port through [get_full_name $clear] to [get_full_name $input]"
    }
    foreach point [get_property [lindex $ends 0] points] {
        set name [get_full_name [get_property $point pin]]
        if {[dict exists $::unannotated $name]} { error "$name drives a net with no extracted parasitics" }
    }

    return [list [reset_arrival $clear $bound f] [reset_arrival $output $bound {r f}] [reset_arrival $input $bound {r f}]]
}

# Judge each notice against its guarded crossings
# CHECK_NOTICES holds one entry a notice: reset port, notice instance, receiving clock, and pairs of a
# guarded register and its synchronizer.
set async_pins [dict create]
foreach pin [all_registers -async_pins] { dict set async_pins [get_full_name $pin] 1 }
set failed 0
foreach {port notice clock crossings} $notices {
    set label "$corner $port $notice"
    if {[catch {
        set period [get_property [get_clocks $clock] period]
        set notice_arrivals [crossing $port $notice.hold $notice.u_sync_notice latest]
        set guarded_arrivals [dict create]
        foreach {register synchronizer} $crossings {
            dict set guarded_arrivals $register [crossing $port $register $synchronizer earliest]
        }
        if {[dict size $guarded_arrivals] == 0} { error "no guarded register given" }
    } message]} {
        puts "reset_notice: $label: FAIL $message"
        incr failed
        continue
    }

    set notice_arrival [lindex $notice_arrivals 2]
    set guarded_arrival ""
    dict for {register arrivals} $guarded_arrivals {
        if {$guarded_arrival eq "" || [lindex $arrivals 2] < $guarded_arrival} {
            set guarded_arrival [lindex $arrivals 2]
            set guarded $register
        }
    }
    set difference [expr {$notice_arrival - $guarded_arrival}]
    set verdict pass
    if {$difference >= $period} {
        set verdict FAIL
        incr failed
    }
    puts [format "reset_notice: %s: notice %.3f ns, earliest guarded %.3f ns, difference %.3f ns against %.3f ns of %s: %s" \
        $label $notice_arrival $guarded_arrival $difference $period $clock $verdict]
    puts [format "reset_notice:   notice %s: preset %.3f, output %.3f, synchronizer %.3f ns" $notice.hold {*}$notice_arrivals]
    dict for {register arrivals} $guarded_arrivals {
        puts [format "reset_notice:   guarded %s: clear %.3f, output %.3f, synchronizer %.3f ns%s" $register {*}$arrivals \
            [expr {$register eq $guarded ? " (earliest)" : ""}]]
    }
}

if {$failed} {
    error "reset_notice: $corner: $failed of [expr {[llength $notices] / 4}] notices failed"
}
puts "reset_notice: $corner: every notice reaches its synchronizer within a receiving period of the crossings it guards"
