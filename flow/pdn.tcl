# Power grid: met1 rails, met4 and met5 straps, a met4/met5 core ring

source flow/setup.tcl
read_stage floorplan

# Connect every supply pin, the SRAMs' vccd1 and vssd1 included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the ring is the block's only supply pins
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {met4 met5} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {2.0 2.0}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the met5 straps cross them and drop onto their met4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $kit(macros) -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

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
