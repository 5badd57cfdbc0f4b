# Eliasite-SRCH spare groups

# Name every spare cell and net by one pattern, which the checks and the tree script treat apart
set spare(prefix) $flow(spare_prefix)

# Space the grid for 225 um, which leaves 25 um of the 250 um reach for the group's own spread
set spare(reach) 250.0
set spare(grid_reach) 225.0

# Group mix: role, cell, count, tie cell
# The flops are the design's scan flop with reset, behind one spare clock gate, so that they draw no
# clock power until a change wires the gate's enable. The buffers and delay cells are the change's own
# slew and hold repair, since a change in metal alone can neither add nor resize a cell.
set spare(cells) {
    {ff sky130_fd_sc_hd__sdfrtp_1 4 0}
    {gate sky130_fd_sc_hd__sdlclkp_1 1 0}
    {buf sky130_fd_sc_hd__buf_4 2 0}
    {delay sky130_fd_sc_hd__dlygate4sd3_1 2 0}
    {inv sky130_fd_sc_hd__inv_2 3 1}
    {nand sky130_fd_sc_hd__nand2_1 3 1}
    {nor sky130_fd_sc_hd__nor2_1 3 1}
    {aoi sky130_fd_sc_hd__a21oi_1 2 1}
    {oai sky130_fd_sc_hd__o21ai_1 2 1}
    {mux sky130_fd_sc_hd__mux2_1 2 1}
    {xor sky130_fd_sc_hd__xor2_1 1 1}
    {diode sky130_fd_sc_hd__diode_2 4 1}
}
set spare(tie_cell) $kit(tie_cell)
set spare(flop_role) ff
set spare(gate_role) gate
set spare(clock_pin) CLK
set spare(gate_output_pin) GCLK
set spare(high_pins) {RESET_B SET_B}
set spare(clock) core_clk

# Find the standard-cell regions from the macro rows and their channels
# The lower row faces R0 and the top row MX. Groups stay out of the channels, which hold taps and the
# tree's buffers.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set lower_bottom inf
set lower_top 0
set lower_east 0
set top_bottom inf
set top_east 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set lower_bottom [expr {min($lower_bottom, [$box yMin])}]
        set lower_top [expr {max($lower_top, [$box yMax])}]
        set lower_east [expr {max($lower_east, [$box xMax])}]
    } else {
        set top_bottom [expr {min($top_bottom, [$box yMin])}]
        set top_east [expr {max($top_east, [$box xMax])}]
    }
}
set channel [expr {$flow(channel) * $dbu}]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
set south_top [expr {$lower_bottom - $channel}]
set lane_bottom [expr {$lower_top + $channel}]
set lane_top [expr {$top_bottom - $channel}]
set east_west [expr {$lower_east + $channel}]
set north_east_west [expr {$top_east + $channel}]
set spare(regions) {}
foreach {name left bottom right top} [list \
    south $x0 $y0 $x1 $south_top \
    lane $x0 $lane_bottom $east_west $lane_top \
    east $east_west $south_top $x1 $y1 \
    north_east $north_east_west $lane_top $east_west $y1] {
    if {$right <= $left || $top <= $bottom} { error "spares: the $name region is empty" }
    lappend spare(regions) [list $name {*}[lmap value [list $left $bottom $right $top] { expr {double($value) / $dbu} }]]
}
