# attn_tile back-end settings

# Routing layers, with supply straps and pins on M5
set signal_layers M2-M5
set clock_layers M4-M5

# Global routing reserves
# At a flat 0.25 the only overflow was on vertical edges over the value
# multipliers, with M3 at 79% and the horizontal layers near 60%. So the
# vertical layers keep less in reserve than the horizontal ones, where M2
# needs room for pin access.
set layer_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.15}
set global_route_args {}

# Clock tree in LVT, the flops' own flavour
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set detached_clock_pins {}

# Registers whose clock pins slew over this at TT on the routed wires get a
# clock buffer of their own in the ECO stage (clock_slew.tcl). The bar sits
# 5 ps inside the 60 ps limit, for the wires that the ECO routes again.
set clock_pin_slew_bar 55.0
set clock_pin_buffer BUFx4_ASAP7_75t_L

# Port registers clocked earlier than the mean arrival by more than this at
# SS on the routed wires get clock buffers in the ECO stage, as at the top
set port_skew_clocks {clk}
set port_skew_inputs {*_in*}
set port_skew_outputs {*_out*}
set port_skew_bar 35.0
set port_skew_buffer_ps 30.0

# Repair margins
# The hold margin covers the 4 to 6 ps by which flat timing reads the tile's
# hold worse than the tile alone.
set setup_margin 10
set hold_margin 10

# Detailed routing
set route_threads 8
if {[info exists ::env(ROUTE_THREADS)]} {
  set route_threads $::env(ROUTE_THREADS)
}
set route_seed 42
