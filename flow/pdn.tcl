# Power grid

source flow/setup.tcl
read_stage floorplan

# Connect every supply pin, the macros' own supplies included
lassign $flow(macro_supplies) macro_power macro_ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern "^$macro_power\$"
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern "^$macro_ground\$"
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, whose ring is the block's only supply pins
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core {*}$flow(ring)
add_pdn_stripe -grid core {*}$flow(rails)
foreach strap $flow(straps) { add_pdn_stripe -grid core {*}$strap }
foreach layers $flow(grid_connects) { add_pdn_connect -grid core -layers $layers }

# Drop the top straps onto the macros' own supply stripes
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $kit(macros) -halo $flow(macro_halo) -grid_over_boundary
foreach layers $flow(macro_connects) { add_pdn_connect -grid macro -layers $layers }

pdngen

# Make the ring, and only the ring, the block's supply pins
set block [ord::get_db_block]
foreach {name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType $use
    $bterm setSpecial
    set shapes 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getWireShapeType] ne "RING" || [$box isVia]} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
            incr shapes
        }
    }
    puts "pdn: $name pins on $shapes ring shapes"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
