# Design checks: constraints, macros and supplies

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set check_failures 0

# Take a spare flop's clock pin as held off, not untimed, where its own spare gate drives it from a clock
# The gate's enable is tied low, so the timer holds the gated net at zero and lists the flops as unclocked.
proc spare_flop_held {name} {
    global block flow
    if {![string match $flow(spare_prefix)* $name]} { return 0 }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} { return 0 }
    set gate [$driver getInst]
    if {![string match $flow(spare_prefix)* [$gate getName]]} { return 0 }
    foreach input [$gate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$gate getName]/[[$input getMTerm] getName]]
        if {[llength $pin] && [llength [get_property $pin clocks]]} { return 1 }
    }
    return 0
}

# Fail on every endpoint that the constraints leave untimed
# An input port that drives nothing is listed once its delay has a reference pin, though no path ends there
tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set untimed 0
set listed 0
set spares_held 0
foreach line [split $setup_report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr listed
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        puts "checks: input $name drives nothing"
    } elseif {[spare_flop_held $name]} {
        incr spares_held
    } else {
        if {[string match $flow(spare_prefix)* $name]} { puts "checks: FAIL spare $name is not held by a clocked spare gate" }
        incr untimed
    }
}
if {$untimed || (!$listed && [string trim $setup_report] ne "")} {
    puts "checks: FAIL unconstrained endpoints, clocks or loops in $flow(sdc)"
    incr check_failures
} else {
    puts "checks: every endpoint constrained, $spares_held spare flops held off by their gates"
}

# Keep each macro placed, inside the core, on the manufacturing grid and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "checks: FAIL illegal macro $name is [$inst getPlacementStatus], not fixed"
        incr check_failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "checks: FAIL illegal macro $name reaches outside the core"
        incr check_failures
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$edge % $grid} {
            puts "checks: FAIL illegal macro $name has an edge off the [expr {double($grid) / $dbu}] um grid"
            incr check_failures
            break
        }
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "checks: FAIL illegal macro $name overlaps [$other getName]"
            incr check_failures
        }
    }
}
puts "checks: [llength $macros] macros checked"

# Join new cells to the supplies, then find any supply pin left off a net of its kind
global_connect
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set use [[$iterm getMTerm] getSigType]
        if {$use ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $use} {
            if {[incr loose] <= 10} {
                puts "checks: FAIL unconnected supply [$inst getName]/[[$iterm getMTerm] getName] ($use) on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        }
    }
}
if {$loose} {
    puts "checks: FAIL unconnected supply on $loose pins"
    incr check_failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || !$connected} {
        puts "checks: FAIL unconnected supply: the grid of $net does not pass check_power_grid"
        incr check_failures
    }
}

if {$check_failures} {
    error "checks: $check_failures failed"
}
puts "checks: constraints, macros and supplies pass"
