# Picture of the placed layout, from its DEF

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set kit_dir [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "build/kit"}]
source $kit_dir/kit.tcl

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) { read_lef $lef }
foreach lef $kit(macro_lefs) { read_lef $lef }
read_def $build/place.def

# Show cells, macros and pins; leave the supply nets out
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/place.png
