# Placement

set stage_input 3_pdn.odb
source flow/scripts/load.tcl

# Place globally, driven by timing
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design
global_connect

# Legalise, letting a buffer that repair left over a macro reach the nearest row
detailed_placement -max_displacement {1000 400}

# Repair setup at the slow corner on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_last_gasp {*}$setup_repair_moves
global_connect

# Legalise again and check
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose
write_db $build/4_place.odb
