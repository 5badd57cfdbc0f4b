# Picture of a layout stage, from its DEF

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set kit_dir [expr {[info exists ::env(FLOW_KIT)] ? $::env(FLOW_KIT) : "build/kit"}]
source $kit_dir/kit.tcl

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) { read_lef $lef }
foreach lef $kit(macro_lefs) { read_lef $lef }
set stage [expr {[info exists ::env(FLOW_PICTURE_STAGE)] ? $::env(FLOW_PICTURE_STAGE) : "place"}]
read_def $build/$stage.def

# Show cells, macros and pins; leave the supply nets out
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
