# Hand-off views of the routed block

source flow/setup.tcl

# Take one corner a session, because a view written with several corners loaded takes the slow corner's clock-to-output
set corner [flow_env FLOW_VIEW_CORNER [lindex $flow(corners) 0]]
set views $flow(build)/views
file mkdir $views
read_stage_at_corners final [list $corner]

# Read the corner's parasitics, which make extracted beforehand with sign-off's extractor
# The router's own extraction gave the clock trunks 6 to 11% less capacitance than sign-off's,
# and the views up to 0.09 ns less clock-to-output.
read_spef -corner $corner $views/$flow(top)_$corner.spef

# Time the block with its functional constraints and the built tree, without
# the driving cells, because the timing model would count the clock port's
# driver into every arc and show the integrator a better hold than the block has
set sdc_in [open $flow(sdc)]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $flow(build)/view_[file tail $flow(sdc)]
set sdc_out [open $view_sdc w]
puts $sdc_out [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
close $sdc_out
set flow(sdc) $view_sdc
read_constraints
set_propagated_clock [all_clocks]

# Put the project's own title line in place of any comment line that the writer put first
# The title names no date or commit, so that a rebuild of the same layout gives the same file
proc retitle {path comment title} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[string match "$comment*" $text]} { set text [string range $text [string first "\n" $text]+1 end] }
    set file [open $path w]
    puts -nonewline $file "$title\n$text"
    close $file
}

# Write the timing view of this corner
set lib $views/$flow(top)_$corner.lib
write_timing_model -corner $corner -library_name $flow(top)_$corner $lib

# Give the view the die's area in place of its cells' sum, because a top sized from Liberty areas
# would otherwise leave the block half the room it takes
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set file [open $lib]
set text [read $file]
close $file
if {[regsub -line {^(    area : )[0-9.]+;$} $text "\\1$area;" text] != 1} { error "views: $lib has no cell area line" }
set file [open $lib w]
puts -nonewline $file $text
close $file
retitle $lib "/*" "/* $flow(top) timing view at $corner, written by make views */"
puts "views: wrote $lib and its SPEF"

# Write the abstract, the netlist and the constraints once, with the slow corner
if {$corner eq [lindex $flow(corners) 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$flow(top).lef
    retitle $views/$flow(top).lef "#" "# $flow(top) abstract, written by make views"
    write_verilog $views/$flow(top).v
    foreach sdc [flow_need FLOW_SDCS] { file copy -force $sdc $views/ }
    puts "views: wrote $views/$flow(top).lef, the netlist and the SDC"
}
