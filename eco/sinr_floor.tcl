# SINR floor for finger records

set block [ord::get_db_block]
set prefix eco_sinr_floor
set delta_netlist [flow_need FLOW_ECO_DELTA]
set flop_master sky130_fd_sc_hd__sdfrtp_1
set gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_buffer_master sky130_fd_sc_hd__clkbuf_16
set changes [open $flow(build)/reports/eco_sinr_floor.txt w]

# Note the nets as released, to route what the change touched
set released_connections [net_connections]

# Index the registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9_]*$} [$inst getName] -> base]} { dict set registers [string map {\\ {}} $base] $inst }
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "eco: no register $name in the released netlist" }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

# Read the delta netlist's cells
set file [open $delta_netlist]
set text [read $file]
close $file
if {[regexp {\n\s*assign } $text]} { error "eco: $delta_netlist has assign statements, which the patch does not place" }
set cells {}
foreach {- master name body} [regexp -all -inline {(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]*)\s*\)} $body] { lappend pins $pin $net }
    lappend cells [list $master $name $pins]
}
puts "eco: $delta_netlist holds [llength $cells] cells"

# Sources of the delta's inputs: register outputs, new floor flops and the 1.0 next-state nets
set inputs [dict create]
proc input_register {port register {width 0}} {
    if {$width == 0} {
        dict set ::inputs $port [pin_net [register $register] Q]
        return
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set ::inputs "$port\[$bit\]" [pin_net [register "$register\[$bit\]"] Q]
    }
}
input_register reg_valid u_apb_bridge.reg_valid
input_register reg_write u_apb_bridge.reg_write
input_register reg_addr u_apb_bridge.reg_addr 12
input_register ctrl_state u_ctrl.state 2
input_register done_pulse u_ctrl.done_pulse
input_register aborted_pulse u_ctrl.aborted_pulse
input_register window_wait u_regs.window_wait
input_register list_wait u_regs.list_wait
input_register win_sel u_regs.win_sel 2
input_register energy_read_source u_energy.read_source_3 2
input_register ps_win_ack u_estimator.ps_win_ack
input_register result_valid u_solver.result_valid
input_register result_sinr u_solver.result_sinr 16

# Take the 1.0 next state of the response registers, whose D pins the delta drives from now on
set response_pins [dict create]
dict set response_pins slverr [[register u_regs.reg_slverr] findITerm D]
for {set bit 0} {$bit < 16} {incr bit} {
    dict set response_pins "rdata\[$bit\]" [[register "u_regs.reg_rdata\[$bit\]"] findITerm D]
}
dict set response_pins rdata_24 [[register "u_regs.reg_rdata\[24\]"] findITerm D]
dict for {key iterm} $response_pins {
    set port [string map {slverr slverr_next_1v0 rdata_24 rdata_24_next_1v0} $key]
    if {[string match "rdata\\\[*" $key]} { set port [string map {rdata rdata_next_1v0} $key] }
    dict set inputs $port [$iterm getNet]
    $iterm disconnect
}

# Create the floor register behind its own clock gate, both named as synthesis names them
set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] u_regs.u_gate_sinr_min.u_cell]
set gate_output [odb::dbNet_create $block u_regs.sinr_min_clk]
$gate_output setSigType CLOCK
[$gate findITerm GCLK] connect $gate_output

# Buffer the gated clock, as the tree builder did below the other register-file gates, to keep its slew
# within the 150 ps limit at every corner
set clock_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer_master] u_regs.sinr_min_clkbuf]
set gated_clock [odb::dbNet_create $block u_regs.sinr_min_clk_buffered]
$gated_clock setSigType CLOCK
[$clock_buffer findITerm A] connect $gate_output
[$clock_buffer findITerm X] connect $gated_clock
set master [[ord::get_db] findMaster $flop_master]
set floor_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [odb::dbInst_create $block $master "u_regs.sinr_min\\\[$bit\\\]\$_DFF_PP0_"]
    set q [odb::dbNet_create $block "u_regs.sinr_min\\\[$bit\\\]"]
    [$flop findITerm Q] connect $q
    [$flop findITerm CLK] connect $gated_clock
    [$flop findITerm D] connect [pin_net [register "u_apb_bridge.reg_wdata\[$bit\]"] Q]
    dict set inputs "sinr_min\[$bit\]" $q
    lappend floor_flops $flop
}

# Create the delta's cells and nets
set outputs [dict create]
set new_cells [concat [list $gate $clock_buffer] $floor_flops]
foreach cell $cells {
    lassign $cell master_name name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master "${prefix}[string trim $name _]"]
    lappend new_cells $inst
    foreach {pin net_name} $pins {
        if {[dict exists $inputs $net_name]} {
            set net [dict get $inputs $net_name]
        } else {
            set full "${prefix}_[string map {[ _ ] {}} [string trim $net_name _]]"
            set net [$block findNet $full]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $full] }
            dict set outputs $net_name $net
        }
        [$inst findITerm $pin] connect $net
    }
}
puts $changes "cells from the delta netlist: [llength $cells], floor flops: [llength $floor_flops]"

# Drive the floor register's clock enable and the response registers from the delta
[$gate findITerm GATE] connect [dict get $outputs write_sinr_min]
dict for {key iterm} $response_pins {
    set port [string map {slverr slverr_next rdata_24 rdata_24_next} $key]
    if {[string match "rdata\\\[*" $key]} { set port [string map {rdata rdata_next} $key] }
    $iterm connect [dict get $outputs $port]
}

# Give the ranker the accepted results in place of result_valid
# Every load whose cone ends only at ranker registers moves, the solver's own loads stay.
proc cone_registers {inst} {
    set found {}
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        if {[[$current getMaster] isSequential]} {
            lappend found [$current getName]
            continue
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { lappend queue [$load getInst] }
            }
        }
    }
    return $found
}
set accepted [dict get $outputs accepted]
set moved 0
foreach iterm [[dict get $inputs result_valid] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match ${prefix}* [$load getName]] || [[$load getMaster] isSequential]} continue
    set reached [cone_registers $load]
    set ranker [lsearch -all -inline -glob $reached {u_ranker.*}]
    if {[llength $ranker] == 0} continue
    if {[llength $ranker] != [llength $reached]} {
        error "eco: [$load getName] feeds the ranker and [expr {[llength $reached] - [llength $ranker]}] other registers"
    }
    $iterm disconnect
    $iterm connect $accepted
    incr moved
    puts $changes "ranker load [$load getName]/[[$iterm getMTerm] getName] moved to accepted, [llength $ranker] registers behind it"
}
if {$moved == 0} { error "eco: no load of result_valid leads to the ranker" }

# Place each new cell at the mean of its neighbours' pins, the released ones and those given fixed
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set added [dict create]
foreach inst $new_cells { dict set added [$inst getName] 0 }

proc spread {cells position fixed} {
    foreach round {1 2 3 4 5 6 7 8 9 10 11 12} {
        foreach inst $cells {
            if {[lsearch -exact $fixed $inst] >= 0} continue
            set xs 0
            set ys 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    set name [$neighbour getName]
                    if {[dict exists $::added $name]} {
                        if {![dict exists $position $name]} continue
                        lassign [dict get $position $name] x y
                    } else {
                        lassign [inst_center $neighbour] x y
                    }
                    set xs [expr {$xs + $x}]
                    set ys [expr {$ys + $y}]
                    incr count
                }
            }
            if {$count} { dict set position [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]] }
        }
    }
    return $position
}
set position [spread $new_cells [dict create] {}]

# Clock the floor register's gate from the core_clk leaf of the register file's gate nearest to where its
# logic draws it, and put the gate and the flops beside that gate. Those leaves are the tree's early ones,
# on which the tree builder balanced the register file's gated clocks with the rest.
set register_gates {}
foreach inst [$block getInsts] {
    if {[string match u_regs.u_gate_*.u_cell [$inst getName]] && $inst ne $gate} { lappend register_gates $inst }
}
if {![llength $register_gates]} { error "eco: the register file has no clock gate" }
lassign [dict get $position [$gate getName]] x y
set best ""
foreach inst $register_gates {
    set net [pin_net $inst CLK]
    if {![regexp {^clknet_leaf_\d+_core_clk$} [$net getName]]} continue
    lassign [inst_center $inst] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
    }
}
if {$best eq ""} { error "eco: no register-file clock gate sits on a core_clk leaf" }
set leaf [pin_net $best CLK]
[$gate findITerm CLK] connect $leaf
[$gate findITerm SCE] connect [pin_net $best SCE]
foreach inst [concat [list $gate $clock_buffer] $floor_flops] { dict set position [$inst getName] [inst_center $best] }
puts $changes "clock gate: leaf [$leaf getName] beside [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from where its logic drew it"
set position [spread $new_cells $position [concat [list $gate $clock_buffer] $floor_flops]]

foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} { error "eco: [$inst getName] has no placed neighbour" }
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone, every released cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Reset and scan enable of the flops from the nearest register-file flop
set neighbours {}
dict for {name inst} $registers {
    if {[string match u_regs.* $name] && [$inst findITerm SCD] ne "NULL"} { lappend neighbours $inst }
}
foreach flop $floor_flops {
    lassign [inst_center $flop] x y
    set best ""
    foreach inst $neighbours {
        lassign [inst_center $inst] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    foreach pin {RESET_B SCE} { [$flop findITerm $pin] connect [pin_net $best $pin] }
}

# Follow a scan input back to its chain's port through flops, buffers and inverters
proc chain_of {flop} {
    set steps 0
    set net [pin_net $flop SCD]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { return [list $chain $steps] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [incr steps] > 5000} { error "eco: the chain of [$flop getName] ends at [$net getName]" }
        set inst [$driver getInst]
        set net [pin_net $inst [expr {[$inst findITerm SCD] ne "NULL" ? "SCD" : "A"}]]
    }
}

# Stitch the floor flops ahead of the nearest register-file flop of a core_clk chain, nearest first
lassign [inst_center [lindex $floor_flops 0]] x y
set anchor ""
dict for {name inst} $registers {
    if {![string match u_regs.* $name] || [$inst findITerm SCD] eq "NULL"} continue
    lassign [inst_center $inst] ax ay
    set distance [expr {abs($ax - $x) + abs($ay - $y)}]
    if {$anchor eq "" || $distance < $anchor_distance} {
        set anchor $inst
        set anchor_distance $distance
    }
}
lassign [chain_of $anchor] chain position_in_chain
if {$chain >= 8} { error "eco: [$anchor getName] is on chain $chain, not a core_clk chain" }
set order {}
set remaining $floor_flops
lassign [inst_center $anchor] x y
while {[llength $remaining]} {
    set best ""
    foreach flop $remaining {
        lassign [inst_center $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set order [linsert $order 0 $best]
    set remaining [lsearch -all -inline -exact -not $remaining $best]
    lassign [inst_center $best] x y
}
set scan_in [pin_net $anchor SCD]
[$anchor findITerm SCD] disconnect
foreach flop $order {
    [$flop findITerm SCD] connect $scan_in
    set scan_in [pin_net $flop Q]
}
[$anchor findITerm SCD] connect $scan_in
puts $changes "scan: [llength $order] floor flops on chain $chain ahead of [$anchor getName], flop [expr {$position_in_chain + 1}] of the chain"

# Rewrite the chain list with the longer chain
set file [open $flow(build)/scan_chains_start.txt]
set lines [split [string trim [read $file]] "\n"]
close $file
set file [open $flow(build)/scan_chains_route.txt w]
foreach line $lines {
    if {[regexp {^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)$} $line -> index clock count first last] && $index == $chain} {
        if {$position_in_chain == 0} { set first [[lindex $order 0] getName] }
        set line "chain $index clock $clock flops [expr {$count + [llength $order]}] first $first last $last"
    }
    puts $file $line
}
close $file

# Route the change, then repair its paths from extracted parasitics with every released cell untouched
# The ECO stage legalizes and routes again what the repair changed.
reroute_changed $released_connections "sinr_floor"
set status [repair_status]
dict with status {}
puts $changes [format "routed: %d antenna nets, %d slew or load misses, setup WNS %.3f, hold WNS %.3f ns" \
    $antennas $electrical $setup $hold]
global_route -start_incremental
set released {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend released $inst
}
unset_case_analysis [get_ports $flow(test_ports)]
repair_design -slew_margin 10 -cap_margin 10
read_constraints
set_propagated_clock [all_clocks]
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -hold_missed_only
foreach inst $released { $inst setDoNotTouch 0 }

puts $changes "cells added before the repair: [llength $new_cells]"
close $changes
puts "eco: [llength $new_cells] cells added, $moved ranker loads moved, floor flops on chain $chain"
