# Picture of a metal-only change: the changed layout around its nets, with those nets highlighted

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/abort/flow"}]
set kit_dir [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "build/kit"}]
source $kit_dir/kit.tcl

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) { read_lef $lef }
foreach lef $kit(macro_lefs) { read_lef $lef }
read_def $build/final.def
set block [ord::get_db_block]

# The change's nets, as the stage listed them, and the box around the cells of its table with a margin
set names {}
set file [open $build/metal_nets.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2} { lappend names [lindex $line 1] }
}
close $file
if {[llength $names] == 0} { error "change_picture: no nets in $build/metal_nets.txt" }
set units [$block getDbUnitsPerMicron]
set table [expr {[info exists ::env(FLOW_METAL_TABLE)] ? $::env(FLOW_METAL_TABLE) : "eco/abort/spares.csv"}]
set file [open $table]
gets $file
set box {}
foreach line [split [read $file] "\n"] {
  set cell [lindex [split $line ","] 0]
  if {$cell eq ""} { continue }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $cell]] }
  if {$inst eq "NULL"} { error "change_picture: no cell $cell" }
  set b [$inst getBBox]
  set x0 [$b xMin]; set y0 [$b yMin]; set x1 [$b xMax]; set y1 [$b yMax]
  if {$box eq {}} { set box [list $x0 $y0 $x1 $y1] } else {
    set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
                  [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
  }
}
close $file
foreach name $names {
  if {[$block findNet $name] eq "NULL" && [$block findNet [string map {[ \\[ ] \\]} $name]] eq "NULL"} { error "change_picture: no net $name" }
}
set margin [expr {20 * $units}]
set area [list [expr {([lindex $box 0] - $margin) / double($units)}] [expr {([lindex $box 1] - $margin) / double($units)}] \
               [expr {([lindex $box 2] + $margin) / double($units)}] [expr {([lindex $box 3] + $margin) / double($units)}]]
puts "change_picture: [llength $names] nets, area $area um"

# Show the change's wiring alone: the other nets' wires are taken off this session's copy, which is not saved
set keep {}
foreach name $names { dict set keep $name 1; dict set keep [string map {[ \\[ ] \\]} $name] 1 }
set removed 0
foreach net [$block getNets] {
  if {[dict exists $keep [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr removed }
}
puts "change_picture: took the wires off $removed other nets"
save_image -area $area -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/change.png
