# Metal-only change: rewire spares

source flow/setup.tcl
set flow(stage) metal
set start [flow_need FLOW_METAL_START]
set table [flow_need FLOW_METAL_TABLE]
read_db $start
set block [ord::get_db_block]
puts "metal: start $start, table $table"

# Read the change's table, one row a pin; only the last column, the reason, may hold commas
set file [open $table]
set header [split [gets $file] ,]
if {$header ne {instance cell pin from_net to_net reason}} {
    error "metal: $table has the columns $header"
}
set rows {}
while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    lappend rows [lrange [split $line ,] 0 4]
}
close $file
puts "metal: [llength $rows] pins to rewire"

# Stop on a cell that is missing or of another master
set named {}
foreach row $rows {
    lassign $row name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal: no cell $name in the start layout" }
    if {[[$inst getMaster] getName] ne $master} {
        error "metal: $name is a [[$inst getMaster] getName], the table names $master"
    }
    if {$name ni $named} { lappend named $name }
}

# Stop on a spare that is not free: each input on a tie or clock net of its own group, each output open
# A tie cell is judged by its pins alone, since its other output feeds the group's free spares.
set prefix $flow(spare_prefix)
foreach name $named {
    if {![string match $prefix* $name]} continue
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $kit(tie_cell)} continue
    set group [join [lrange [split $name _] 0 1] _]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { error "metal: spare $name is not free, $pin drives [$net getName]" }
        } elseif {$net eq "NULL" || ![string match ${group}_* [$net getName]]} {
            error "metal: spare $name is not free, $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }
}

# Stop on a pin that is not on the net that the table expects
foreach row $rows {
    lassign $row name master pin from to
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: $name has no pin $pin" }
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$actual ne $from} {
        error "metal: $name/$pin is on [expr {$actual eq "" ? "no net" : $actual}], the table expects [expr {$from eq "" ? "no net" : $from}]"
    }
}

# Rewire the pins, creating the change's new nets
# Spares and their tie nets carry a keep mark, which the database enforces, so it is lifted while they are
# rewired and then set again
set kept {}
foreach row $rows {
    lassign $row name master pin from to
    foreach object [list [$block findInst $name] [$block findNet $from] [$block findNet $to]] {
        if {$object ne "NULL" && [$object isDoNotTouch] && $object ni $kept} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
}
set created {}
set cut {}
set joined {}
set removed [dict create]
foreach row $rows {
    lassign $row name master pin from to
    set iterm [[$block findInst $name] findITerm $pin]
    if {$from ne ""} {
        set box [$iterm getBBox]
        dict lappend removed $from [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $iterm disconnect
        if {$from ni $cut} { lappend cut $from }
    }
    set net [$block findNet $to]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $to]
        lappend created $to
    } elseif {$to ni $created && $to ni $joined} {
        lappend joined $to
    }
    $iterm connect $net
    puts "metal: $name/$pin from [expr {$from eq "" ? "no net" : $from}] to $to"
}
set joined [lmap name $joined { if {$name in $cut} continue; set name }]
foreach object $kept { $object setDoNotTouch 1 }

# Take the wires off every net that lost a pin, where they lie on the change's layers alone
# A net with wire on a held layer keeps it: its branch to the lost pin is cut back to that layer instead, and
# the net is routed as a joined net. A joined net keeps its wires, and only its new branch is routed.
set change_layers {li1 met1 met2 met3}
set trimmed {}
foreach name $cut {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set held 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layers [lmap layer [list [[$shape getTechVia] getBottomLayer] [[$shape getTechVia] getTopLayer]] { $layer getName }]
        } else {
            set layers [[$shape getTechLayer] getName]
        }
        foreach layer $layers {
            if {$layer ni $change_layers} { set held 1 }
        }
    }
    if {$held} {
        lappend trimmed $name
        continue
    }
    odb::dbWire_destroy $wire
}
set cut [lmap name $cut { if {$name in $trimmed} continue; set name }]
puts "metal: [llength $created] new nets, [llength $cut] nets that lose a pin, [llength $trimmed] nets cut back, [llength $joined] nets joined"

# Write the rewired layout and the nets for the routing session
file mkdir $flow(build)
write_def $flow(build)/metal_rewired.def
set file [open $flow(build)/metal_nets.txt w]
foreach {kind names} [list new $created cut $cut trimmed $trimmed joined $joined] {
    foreach name $names {
        puts $file [join [list $kind $name {*}[expr {$kind eq "trimmed" ? [concat {*}[dict get $removed $name]] : {}}]]]
    }
}
close $file
puts "metal: wrote $flow(build)/metal_rewired.def and metal_nets.txt"
