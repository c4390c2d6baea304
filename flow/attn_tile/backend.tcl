# attn_tile back-end settings

# Routing layers, with supply straps and pins on M5
set signal_layers M2-M5
set clock_layers M4-M5
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}

# Clock tree in LVT, the flops' own flavour
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40

# Repair margins
# The hold margin covers the 4 to 6 ps by which flat timing reads the tile's
# hold worse than the tile alone.
set setup_margin 10
set hold_margin 10

# Detailed routing
set route_threads 8
set route_seed 42
