# Stage database with the placement of a DEF

source flow/setup.tcl
set stage [flow_env FLOW_EDIT_STAGE pdn]
read_stage $stage

# Take the instance places of the DEF, keep everything else
read_def -incremental [flow_env FLOW_EDIT_DEF ""]
write_db $flow(build)/$stage.odb
puts "edit_stage: $stage.odb takes the placement of [flow_env FLOW_EDIT_DEF {}]"
