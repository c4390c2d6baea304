# Abstract of a placed block

set stage_input 4_place.odb
set sdc_mode views
source flow/scripts/load.tcl
estimate_parasitics -placement

# Write the timing model of this session's one corner
set corner $::env(ATTN_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

# Write the outline, pins and blocked layers once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
