# Scan stitching by location

set block [ord::get_db_block]
set chain_clocks $flow(scan_chains)
lassign $flow(scan_ports) scan_in_port scan_out_port
set report [open $flow(build)/scan_chains.txt w]

# Trace a clock net back through gates, buffers and inverters to its port
proc clock_source {net} {
    global clock_of
    set name [$net getName]
    if {[info exists clock_of($name)]} { return $clock_of($name) }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_of($name) $source
    return $source
}

# Find the scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ni $chain_clocks} { error "scan_stitch: [$inst getName] is clocked from '$clock'" }
    dict lappend flops $clock $inst
}

# Keep each synchronizer stage ahead of the stage that it feeds, so no chain ends on a first stage
set synchronizer_names $flow(synchronizers)
proc synchronizer_next {inst} {
    if {![regexp $::synchronizer_names [$inst getName]]} { return NULL }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return NULL }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return NULL }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [regexp $::synchronizer_names [$next getName]]} { return $next }
    return NULL
}

# Group flops into units: a synchronizer's stages stay together, in order
proc units_of {insts} {
    set follows {}
    foreach inst $insts {
        set next [synchronizer_next $inst]
        if {$next ne "NULL"} { dict set follows $next $inst }
    }
    set units {}
    foreach inst $insts {
        if {[dict exists $follows $inst]} continue
        set unit [list $inst]
        set next [synchronizer_next $inst]
        while {$next ne "NULL"} {
            lappend unit $next
            set next [synchronizer_next $next]
        }
        set box [[lindex $unit 0] getBBox]
        lappend units [list [$box xCenter] [$box yCenter] $unit]
    }
    return $units
}

# Order units in bands of rows, west to east and back, from south to north
proc serpentine {units band} {
    set ordered {}
    set rows {}
    foreach unit $units { dict lappend rows [expr {[lindex $unit 1] / $band}] $unit }
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 0 [dict get $rows $row]]
        if {$flip} { set line [lreverse $line] }
        set ordered [concat $ordered $line]
        set flip [expr {!$flip}]
    }
    return $ordered
}

# Split a clock's units into chains of equal length, by strips from west to east
proc split_chains {units count} {
    set units [lsort -integer -index 0 $units]
    set total 0
    foreach unit $units { incr total [llength [lindex $unit 2]] }
    set chains {}
    set chain {}
    set size 0
    set limit [expr {double($total) / $count}]
    foreach unit $units {
        lappend chain $unit
        incr size [llength [lindex $unit 2]]
        if {$size >= $limit * ([llength $chains] + 1) - 0.5 && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

# Hang a net on an output pin that has none
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Take a scan output off its tie, and remove the tie's cells once nothing else reads them
proc free_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 0 || $driver eq "NULL"} break
        set shared 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set shared 1 }
        }
        if {$shared} break
        set upstream NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upstream [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Give each clock its chains, in the order of the block's list
set band [expr {$flow(scan_band) * [$block getDbUnitsPerMicron]}]
set chains {}
foreach clock [lsort -unique $chain_clocks] { set chain_count($clock) [llength [lsearch -all $chain_clocks $clock]] }
foreach clock $chain_clocks {
    if {[info exists seen($clock)]} continue
    set seen($clock) 1
    if {$chain_count($clock) == 1} {
        lappend chains [serpentine [units_of [dict get $flops $clock]] $band]
        continue
    }
    foreach chain [split_chains [units_of [dict get $flops $clock]] $chain_count($clock)] { lappend chains [serpentine $chain $band] }
}

# Wire each chain from its scan input through SCD and Q to its scan output
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${scan_in_port}_$index"]
        $scan_in connect $previous
    }
    set count 0
    foreach unit $chain {
        foreach inst [lindex $unit 2] {
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne "NULL"} { $scd disconnect }
            $scd connect $previous
            set previous [output_net [$inst findITerm Q]]
            set last $inst
            incr count
        }
    }
    free_output $scan_out
    $scan_out connect $previous
    puts $report "chain $index clock [lindex $chain_clocks $index] flops $count first [[lindex [lindex $chain 0] 2 0] getName] last [$last getName]"
    puts "scan_stitch: chain $index on [lindex $chain_clocks $index], $count flops"
    incr index
}
close $report
