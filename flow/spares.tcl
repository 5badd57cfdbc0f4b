# Spare cells

# Groups of spare cells on a grid over the standard-cell regions, for changes in metal alone.
# The block's spares.tcl sets spare(prefix), spare(reach), spare(cells), spare(clock), spare(tie_cell),
# spare(high_pins) and spare(regions), each region {name x0 y0 x1 y1} in um.
set dbu [$block getDbUnitsPerMicron]

# Choose rows and columns for a region so that every point lies within reach of a grid point
proc spare_grid {x0 y0 x1 y1 reach} {
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best {}
    for {set rows 1} {$rows <= 64} {incr rows} {
        set half_y [expr {$height / (2.0 * $rows)}]
        if {$half_y >= $reach} continue
        set columns [expr {max(1, int(ceil($width / (2.0 * sqrt($reach * $reach - $half_y * $half_y)))))}]
        if {![llength $best] || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
            set best [list $rows $columns]
        }
    }
    lassign $best rows columns
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $width / $columns}] [expr {$y0 + ($row + 0.5) * $height / $rows}]]
        }
    }
    return $points
}

# Lay a group's cells out in rows around its grid point; legalization then finds their sites
proc spare_lay_out {insts x y} {
    global dbu
    set row_height [[[lindex $insts 0] getMaster] getHeight]
    set total 0
    foreach inst $insts { incr total [[$inst getMaster] getWidth] }
    set rows [expr {max(1, int(ceil($total / (30.0 * $dbu))))}]
    set row_width [expr {$total / $rows}]
    set left [expr {round($x * $dbu - $row_width / 2)}]
    set bottom [expr {round($y * $dbu - $rows * $row_height / 2)}]
    set offset 0
    set row 0
    foreach inst $insts {
        if {$offset > $row_width && $row < $rows - 1} {
            set offset 0
            incr row
        }
        $inst setLocation [expr {$left + $offset}] [expr {$bottom + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
    }
}

set clock_net [[$block findBTerm $spare(clock)] getNet]
if {$clock_net eq "NULL"} { error "spares: clock port $spare(clock) has no net" }
set group 0
set spare_area 0.0
set spare_cells 0
file mkdir $flow(build)/reports
set spare_report [open $flow(build)/reports/spare_groups.txt w]
foreach region $spare(regions) {
    lassign $region region_name x0 y0 x1 y1
    set points [spare_grid $x0 $y0 $x1 $y1 $spare(grid_reach)]
    puts [format "spares: %s region (%.1f %.1f) to (%.1f %.1f) um, %d groups" $region_name $x0 $y0 $x1 $y1 [llength $points]]
    foreach point $points {
        set name [format "%s%02d" $spare(prefix) [incr group]]

        # Create the group's tie cells, then its cells, each input tied inactive
        set ties {}
        set high {}
        set low {}
        foreach index {0 1} {
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare(tie_cell)] ${name}_tie$index]
            set net_high [odb::dbNet_create $block ${name}_high$index]
            set net_low [odb::dbNet_create $block ${name}_low$index]
            [$tie findITerm HI] connect $net_high
            [$tie findITerm LO] connect $net_low
            lappend ties $tie
            lappend high $net_high
            lappend low $net_low
        }
        set gated [odb::dbNet_create $block ${name}_clock]
        $gated setSigType CLOCK
        set insts $ties
        foreach entry $spare(cells) {
            lassign $entry role master count tie
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$role$index]
                if {$inst eq "NULL"} { error "spares: cannot create ${name}_$role$index of $master" }
                lappend insts $inst
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set pin [[$iterm getMTerm] getName]
                    if {$role eq $spare(gate_role) && $pin eq $spare(clock_pin)} {
                        $iterm connect $clock_net
                    } elseif {$role eq $spare(flop_role) && $pin eq $spare(clock_pin)} {
                        $iterm connect $gated
                    } elseif {$pin in $spare(high_pins)} {
                        $iterm connect [lindex $high $tie]
                    } else {
                        $iterm connect [lindex $low $tie]
                    }
                }
                if {$role eq $spare(gate_role)} { [$inst findITerm $spare(gate_output_pin)] connect $gated }
            }
        }

        # Drop the tie outputs that no spare reads
        set nets [list $gated]
        foreach net [concat $high $low] {
            if {[llength [$net getITerms]] < 2} {
                [lindex [$net getITerms] 0] disconnect
                odb::dbNet_destroy $net
            } else {
                lappend nets $net
            }
        }

        # Keep the group from repair, resizing and removal
        foreach inst $insts { $inst setDoNotTouch 1 }
        foreach net $nets { $net setDoNotTouch 1 }

        spare_lay_out $insts {*}$point
        set area 0.0
        foreach inst $insts {
            set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        }
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells [llength $insts]
        puts $spare_report [format "%s %s %.1f %.1f %d %.1f" $name $region_name {*}$point [llength $insts] $area]
    }
}
close $spare_report
puts [format "spares: %d groups, %d cells, %.0f um2" $group $spare_cells $spare_area]
