# Clock tree

set stage_input 4_place.odb
source flow/scripts/load.tcl
source flow/$level/backend.tcl
source flow/scripts/figures.tcl

# Estimate clock wires on M5, where the trunks run
# The platform's clock estimate of 51 ohm/um is for M2 and M3, and nearly
# triples the tree's insertion delay.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
global_connect

# Legalise the new buffers
estimate_parasitics -placement
detailed_placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Read the constraints again against the built tree
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
stage_figures 5_cts_before_repair

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
global_connect

# Legalise and save
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
stage_figures 5_cts
write_db $build/5_cts.odb
