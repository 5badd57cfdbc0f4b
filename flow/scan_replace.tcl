# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $flow(scan_enable)] getNet]

# Find a master by name in the loaded libraries
proc find_master {name} {
    foreach lib [$::db getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    return NULL
}

# Map each flop to its twin, keeping the drive strength where the twin has it
proc scan_twin {name} {
    if {![regexp {^sky130_fd_sc_hd__df(xtp|xbp|rtp|rbp|rtn|stp|sbp|bbp|bbn)_(\d+)$} $name -> kind drive]} { return NULL }
    foreach size [list $drive 4 2 1] {
        set twin [find_master "sky130_fd_sc_hd__sdf${kind}_$size"]
        if {$twin ne "NULL"} { return $twin }
    }
    error "scan_replace: no scan twin for $name"
}

set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "NULL"} continue

    # Note the old connections, then put the twin in the flop's place under its name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
    foreach {pin net} $connections {
        odb::dbITerm_connect [$new findITerm $pin] $net
    }
    odb::dbITerm_connect [$new findITerm SCE] $scan_enable
    incr swapped
}
global_connect
puts "scan_replace: $swapped flops swapped for their scan twins"
