# Eliasite-SRCH clock gate split

# Split the core clock's gates whose sinks spread further than 250 um either way, or number more than 48
# A gate drives its leaves without a buffer only up to two leaves at the slew bound, and a leaf at each end
# of a 400 um region took a repair buffer behind the gate, one stage more for its registers.
set split_clock core_clk
set split_span 250
set split_sinks 48

set dbu [$block getDbUnitsPerMicron]

# Give the box of a list of sinks, each {iterm x y}
proc sink_box {sinks} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Give the larger side of a box of sinks, in um
proc sink_spread {sinks} {
    lassign [sink_box $sinks] x0 y0 x1 y1
    return [expr {max($x1 - $x0, $y1 - $y0) / double($::dbu)}]
}

proc sink_centroid {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Halve a group of sinks across the longer side of its box until each part fits the span
# The cut goes through the middle of the box, not through the median sink, so every halving
# shortens that side by half and the parts stay the same from run to run.
proc split_regions {sinks span} {
    lassign [sink_box $sinks] x0 y0 x1 y1
    if {$x1 - $x0 <= $span && $y1 - $y0 <= $span && [llength $sinks] <= $::split_sinks} { return [list $sinks] }
    if {$x1 - $x0 >= $y1 - $y0} {
        set axis 1
        set middle [expr {($x0 + $x1) / 2}]
    } else {
        set axis 2
        set middle [expr {($y0 + $y1) / 2}]
    }
    set low {}
    set high {}
    foreach sink $sinks {
        if {[lindex $sink $axis] <= $middle} { lappend low $sink } else { lappend high $sink }
    }
    return [concat [split_regions $low $span] [split_regions $high $span]]
}

# Find the clock gates on the core clock, by name
# Spare gates are left out, since each holds its own four flops within one group and is never split.
set gates {}
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {[string match $flow(spare_prefix)* [$inst getName]]} continue
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {$split_clock ni [lmap clock $clocks { get_full_name $clock }]} continue
    lappend gates $inst
}
set gates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates]
if {![llength $gates]} {
    error "gate_split: no clock gate found on $split_clock"
}

# Split each gate whose sinks spread too far
set span [expr {round($split_span * $dbu)}]
set split_gates 0
set clones {}
foreach gate $gates {
    set name [$gate getName]
    set output [$gate findITerm GCLK]
    set gated_net [$output getNet]
    if {$gated_net eq "NULL"} {
        error "gate_split: $name has no net on GCLK"
    }

    # Collect the sinks at their pins
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {$iterm eq $output || ![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend sinks [list $iterm $x $y]
    }
    set sinks [lsort -command {apply {{a b} {
        string compare [[[lindex $a 0] getInst] getName]/[[[lindex $a 0] getMTerm] getName] \
            [[[lindex $b 0] getInst] getName]/[[[lindex $b 0] getMTerm] getName]
    }}} $sinks]
    if {[llength $sinks] < 2 || [llength [$gated_net getBTerms]]} continue
    set spread [sink_spread $sinks]
    if {$spread <= $split_span && [llength $sinks] <= $split_sinks} continue

    # Cut the sinks into regions and leave the original the region nearest to it
    set regions [split_regions $sinks $span]
    set gate_box [$gate getBBox]
    set kept 0
    set kept_distance inf
    set index 0
    foreach region $regions {
        lassign [sink_centroid $region] x y
        set distance [expr {abs($x - [$gate_box xCenter]) + abs($y - [$gate_box yCenter])}]
        if {$distance < $kept_distance} {
            set kept $index
            set kept_distance $distance
        }
        incr index
    }

    # Give every other region a clone on the original's inputs, with a gated net of its own
    set number 0
    set index 0
    foreach region $regions {
        if {$index == $kept} {
            incr index
            continue
        }
        incr index
        incr number
        set clone [odb::dbInst_create $block [$gate getMaster] ${name}_split$number]
        foreach pin {CLK GATE SCE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
        }
        set net [odb::dbNet_create $block [$gated_net getName]_split$number]
        $net setSigType [$gated_net getSigType]
        [$clone findITerm GCLK] connect $net
        foreach sink $region {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }

        # Put the clone at its sinks' centroid, to be legalized below
        lassign [sink_centroid $region] x y
        set master [$gate getMaster]
        $clone setOrient R0
        $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $clone setPlacementStatus PLACED
        lappend clones [list $clone $x $y]
    }

    set largest [tcl::mathfunc::max {*}[lmap region $regions { sink_spread $region }]]
    puts [format "gate_split: %s, %d sinks over %.0f um, %d regions, largest %.0f um" \
        $name [llength $sinks] $spread [llength $regions] $largest]
    incr split_gates
}
global_connect

# Legalize the clones with every other cell locked, so that only the clones move
set locked {}
set clone_names [lmap entry $clones { [lindex $entry 0] getName }]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $clone_names} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
if {[llength $clones]} { detailed_placement }
foreach inst $locked { $inst setPlacementStatus PLACED }

# Report how far legalizing took each clone from its centroid
set farthest 0.0
foreach entry $clones {
    lassign $entry clone x y
    set box [$clone getBBox]
    set farthest [expr {max($farthest, (abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($dbu))}]
}
puts [format "gate_split: %d of %d %s gates split, %d clones added, each within %.1f um of its sinks' centroid" \
    $split_gates [llength $gates] $split_clock [llength $clones] $farthest]
