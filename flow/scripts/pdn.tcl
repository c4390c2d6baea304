# Power grid

set stage_input 2_floorplan.odb
source flow/scripts/load.tcl

# Join every supply pin to its net
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source flow/$level/pdn.tcl
pdngen

# Check that each supply net is whole and reaches its pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/3_pdn.odb
