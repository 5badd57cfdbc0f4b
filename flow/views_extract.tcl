# Parasitics for the hand-off views

set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
set corner $::env(FLOW_VIEW_CORNER)
source $::env(FLOW_KIT)/kit.tcl

# Read the routed layout from its DEF
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $lef }
read_def $build/final.def

# Extract with the corner's rules, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rules,$corner)
file mkdir $build/views
write_spef $build/views/${top}_$corner.spef
puts "views: extracted $build/views/${top}_$corner.spef"
