# Hand-off views, one corner a session

# Read the final layout with the constraints of the timing models
# Several corners in one session give every model the slow corner's clock to
# output, so each session loads one corner only.
set ::clock_tree_built 1
set stage_input 6_final.odb
set sdc_mode views
source flow/scripts/load.tcl
set corner $::env(ATTN_CORNER)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${level}_$corner.spef
read_spef $build/${level}_$corner.spef

# Write this corner's timing model
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
puts "views: wrote $build/${level}_$corner.lib"

# Write the abstract and the functional constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  set ::env(ATTN_MODE) func
  read_sdc constraints/$level.sdc
  write_sdc -no_timestamp $build/$level.sdc
  puts "views: wrote $build/$level.lef and $build/$level.sdc"
}
