# Spare clock faults on a placed layout

source flow/setup.tcl
set fault [flow_need FAULT_CASE]
set source [flow_need FAULT_SOURCE]
set group $flow(spare_prefix)[flow_need FAULT_GROUP]
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare_clock_faults: $fault: read $source"

# Take the group's spare gate out of the name pattern
set gate [$block findInst ${group}_gate0]
if {$gate eq "NULL"} { error "spare_clock_faults: $source holds no spare gate ${group}_gate0" }
set renamed renamed_[$gate getName]
puts "spare_clock_faults: $fault: [$gate getName] renamed $renamed, outside the pattern $flow(spare_prefix)*"
$gate rename $renamed

switch $fault {
    split {
        # Move the group's last flop 300 um, beyond the gate split's 250 um span
        set flop [$block findInst ${group}_ff3]
        if {$flop eq "NULL"} { error "spare_clock_faults: $source holds no spare flop ${group}_ff3" }
        lassign [$flop getLocation] x y
        set step [expr {300 * $dbu}]
        if {$x + $step + [[$flop getMaster] getWidth] > [[$block getCoreArea] xMax]} { set step [expr {-$step}] }
        $flop setLocation [expr {$x + $step}] $y
        puts [format "spare_clock_faults: %s: %s moved %+.0f um, to (%.1f, %.1f) um, away from its gate" \
            $fault [$flop getName] [expr {double($step) / $dbu}] [expr {double($x + $step) / $dbu}] [expr {double($y) / $dbu}]]
    }
    tree {}
    tree-unkept {
        # Lift the keep marks of the group's cells and nets, so that the tree script can rewire them
        set lifted 0
        foreach object [concat [$block getInsts] [$block getNets]] {
            if {![string match ${group}_* [$object getName]] && $object ne $gate} continue
            if {![$object isDoNotTouch]} continue
            $object setDoNotTouch 0
            incr lifted
        }
        puts "spare_clock_faults: $fault: keep marks lifted from $lifted cells and nets of $group"
    }
    default {
        error "spare_clock_faults: no fault $fault, give split, tree or tree-unkept"
    }
}

write_db $flow(build)/place.odb
puts "spare_clock_faults: $fault: wrote $flow(build)/place.odb"
