# Scan chains by clock leaf

set block [ord::get_db_block]
set chain_clocks $flow(scan_chains)
lassign $flow(scan_ports) scan_in_port scan_out_port
set report [open $flow(build)/scan_chains_route.txt w]

# Follow a net through buffers and inverter pairs to the scan inputs and output ports that it reaches
# Setup repair can put an inverter pair on a flop's output that also feeds the next scan input.
proc scan_reach {net {inverted 0}} {
    set pins {}
    set queue [list [list $net $inverted]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inverted
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && !$inverted} { lappend pins [list port $bterm $current] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set output [buffer_output $iterm]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$inverted} { error "scan_restitch: [[$iterm getInst] getName] takes its scan input inverted" }
                lappend pins [list scan $iterm $current]
            } elseif {$output ne "NULL"} {
                lappend queue [list $output [expr {$inverted ^ [is_inverter [$iterm getInst]]}]]
            }
        }
    }
    return $pins
}

# Give the output net of a buffer or inverter whose input is this pin, or NULL
proc buffer_output {iterm} {
    set inst [$iterm getInst]
    if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|clkinvlp|bufinv)_\d+$} [[$inst getMaster] getName]]} { return NULL }
    set output [expr {[is_inverter $inst] ? "Y" : "X"}]
    return [[$inst findITerm $output] getNet]
}

proc is_inverter {inst} {
    return [regexp {__((clk)?inv(lp)?|bufinv)_\d+$} [[$inst getMaster] getName]]
}

# Remove buffers and inverters that were left without loads, back towards the chain
proc drop_idle_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL"} return
        set inst [$driver getInst]
        if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|clkinvlp|bufinv)_\d+$} [[$inst getMaster] getName]]} return
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::idle_buffers
        set net $upstream
    }
}

# Tell whether a synchronizer stage takes its D from the Q of the flop before it
proc follows {previous inst} {
    if {![regexp $::flow(synchronizers) [$inst getName]]} { return 0 }
    set q [[$previous findITerm Q] getNet]
    return [expr {$q ne "NULL" && [[$inst findITerm D] getNet] eq $q}]
}

# Count the hops between flops on different clock nets
proc clock_hops {flops} {
    set hops 0
    set last ""
    foreach inst $flops {
        set clock [[$inst findITerm CLK] getNet]
        if {$last ne "" && $clock ne $last} { incr hops }
        set last $clock
    }
    return $hops
}

# Give a cell's centre and the distance between two points
proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Add up the distances between neighbours along a chain, in um
proc chain_length {flops} {
    set length 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set length [expr {$length + [distance [centre [lindex $flops $i-1]] [centre [lindex $flops $i]]]}]
    }
    return [expr {$length / double([$::block getDbUnitsPerMicron])}]
}

set idle_buffers 0
set length_before 0.0
set length_after 0.0
set hops_before 0
set hops_after 0
set index 0
foreach chain_clock $chain_clocks {
    set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$index\]"]

    # Trace the chain from its scan input to its scan output
    set flops {}
    set net [$scan_in getNet]
    set head NULL
    while {[llength $flops] <= [llength [$block getInsts]]} {
        set reached [scan_reach $net]
        set next [lsearch -all -inline -index 0 $reached scan]
        if {[llength $next] != 1} break
        lassign [lindex $next 0] kind iterm feeding
        if {$head eq "NULL"} { set head $feeding }
        lappend flops [$iterm getInst]
        set net [[[$iterm getInst] findITerm Q] getNet]
    }
    if {![llength $flops] || [lsearch -index 1 [scan_reach $net] $scan_out] < 0} {
        error "scan_restitch: chain $index does not run from $scan_in_port\[$index\] to $scan_out_port\[$index\]"
    }

    # Take the input of the port's own buffer
    # Buffers and inverters nearer the flop can also drive logic, so they stay where they are.
    set last_q $net
    set driver [[$scan_out getNet] getFirstOutput]
    if {$driver eq "NULL" || [is_inverter [$driver getInst]]
            || [buffer_output [[$driver getInst] findITerm A]] ne [$scan_out getNet]} {
        error "scan_restitch: scan_out\[$index\] is not driven by a buffer"
    }
    set tail_pin [[$driver getInst] findITerm A]

    # Group the flops into units, then the units by clock net
    set units {}
    set previous ""
    set position 0
    foreach inst $flops {
        if {$previous ne "" && [follows $previous $inst]} {
            lset units end 1 [concat [lindex $units end 1] [list $inst]]
        } else {
            lappend units [list [[[$inst findITerm CLK] getNet] getName] [list $inst] $position]
        }
        set previous $inst
        incr position
    }
    set leaves {}
    foreach unit $units {
        dict lappend leaves [lindex $unit 0] $unit
    }

    # Order the clock nets by the mean place of their flops along the old chain
    set ranked {}
    dict for {leaf members} $leaves {
        set sum 0
        foreach unit $members { incr sum [lindex $unit 2] }
        lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
    }

    # Walk each clock net's units nearest first, from where the chain stands
    set order {}
    set here [centre [lindex $flops 0]]
    foreach leaf [lsort -real -index 0 $ranked] {
        set left [lmap unit [lindex $leaf 1] { lindex $unit 1 }]
        while {[llength $left]} {
            set best 0
            set best_distance inf
            for {set i 0} {$i < [llength $left]} {incr i} {
                set distance [distance $here [centre [lindex $left $i 0]]]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            set unit [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order {*}$unit
            set here [centre [lindex $unit end]]
        }
    }
    incr hops_before [clock_hops $flops]
    incr hops_after [clock_hops $order]
    set length_before [expr {$length_before + [chain_length $flops]}]
    set length_after [expr {$length_after + [chain_length $order]}]

    # Rewire the scan inputs in the new order
    set feeding $head
    foreach inst $order {
        set scd [$inst findITerm SCD]
        set old [$scd getNet]
        if {$old ne $feeding} {
            $scd disconnect
            $scd connect $feeding
            drop_idle_buffers $old
        }
        set feeding [[$inst findITerm Q] getNet]
    }

    # Move the scan output onto the new last flop
    if {$feeding ne $last_q} {
        set old_tail [$tail_pin getNet]
        $tail_pin disconnect
        $tail_pin connect $feeding
        drop_idle_buffers $old_tail
    }
    puts $report "chain $index clock $chain_clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    incr index
}
close $report
puts "scan_restitch: $hops_before hops between clock nets before, $hops_after after; $idle_buffers idle hold buffers removed"
puts [format "scan_restitch: chains %.0f um long before, %.0f um after" $length_before $length_after]
