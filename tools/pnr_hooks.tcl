# Router hooks of the metal-only stage

# Keep nets to a range of routing layers
proc pnr_keep_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Route in detail without timing or antenna cures, the given nets first, so that they give way last
proc pnr_route_first {nets report args} {
    detailed_route -no_timing -skip_antennas -first_nets $nets -output_drc $report {*}$args -verbose 1
}

# List the rule violations of the routed layout as {kind net} pairs
proc pnr_rule_violations {report} {
    tee -variable messages [list detailed_route -check_only -output_drc $report]
    if {![regexp {Number of violations = (\d+)} $messages -> total]} { error "hooks: the rule check printed no count" }
    set file [open $report]
    set text [read $file]
    close $file
    set violations {}
    foreach {-> kind net} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: net:(\S+)} $text] {
        lappend violations [list [string map {DeadEnd dead_end} $kind] $net]
    }
    if {[llength $violations] != $total} { error "hooks: the rule check's report lists [llength $violations] of $total violations" }
    return $violations
}

# List the wiring faults by metal alone (opens, dead ends, rings, overlaps) as {kind net layer} lists
proc pnr_wiring_faults {} {
    tee -variable messages {check_wiring -verbose}
    if {![regexp {check_wiring: (\d+) faults} $messages -> total]} { error "hooks: the wiring check printed no count" }
    set faults {}
    foreach line [split $messages "\n"] {
        if {[regexp {^(\w+) (\S+) (\S+) \(} $line -> kind net layer]} {
            lappend faults [list [string map {DeadEnd dead_end} $kind] $net $layer]
        }
    }
    if {[llength $faults] != $total} { error "hooks: the wiring check listed [llength $faults] of $total faults" }
    return $faults
}
