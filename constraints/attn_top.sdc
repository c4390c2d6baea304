# attn_top constraints

# ATTN_MODE is func or shift for sign-off, flow while the layout is built
# (test inputs free, so shift paths get hold repair) and views for the timing
# models (no driving cell, which write_timing_model would count into every arc).
set mode flow
if {[info exists ::env(ATTN_MODE)]} {
  set mode $::env(ATTN_MODE)
}
set period 941.0
if {$mode eq "shift"} {
  set period 10000.0
}

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock, asynchronous to the core clock
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Hold the test inputs in each sign-off mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Test inputs are static, and held by case analysis in sign-off. While the
# layout is built they are free, so their fanout is left untimed.
if {$mode eq "flow"} {
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Drivers, loads and fanout
if {$mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]
set_max_fanout 32 [current_design]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Input stream and output
set_input_delay {*}$core -max 420 [get_ports {in_valid in_kind* in_last in_data* in_scale* out_ready}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_kind* in_last in_data* in_scale* out_ready}]
set_output_delay {*}$core -max 380 [get_ports {in_credit out_valid out_last out_data*}]
set_output_delay {*}$core -min 0 [get_ports {in_credit out_valid out_last out_data*}]

# Test enables
set_input_delay {*}$core -max 420 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chains, eight on the core clock and bit 8 on the ring clock
# Shift gives 4 ns each way. In the functional mode the core chains take the
# stream's budgets, so the chain heads and tails stay timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_in_budget 420
set scan_out_budget 380
if {$mode eq "shift"} {
  set scan_in_budget 4000
  set scan_out_budget 4000
}
set_input_delay {*}$core -max $scan_in_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_out_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# Resets
# Both resets are asynchronous at the pins and enter two-stage synchronisers.
# The input delays only start their paths. The bound keeps each within a core
# cycle of its first stage, and hold is not checked because the synchroniser
# resolves either arrival.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Configuration handshake between the ring and the core
# The ring node sends the configuration words with a request level, and the
# core answers with an acknowledge level and its status words. Each level
# enters a two-stage synchroniser, and each word is held while its level is
# high and taken only after the level has passed the synchroniser. Every
# crossing bit is bounded to one core cycle, well inside the two synchroniser
# cycles that qualify the words, and hold is not checked across the unrelated
# clocks.
set ring_to_core [get_pins {u_config.u_request_sync.first_stage*/D u_config.cfg_cap*/D u_config.cfg_inv_cap*/D}]
set core_to_ring [get_pins {u_ring_node.u_acknowledge_sync.first_stage*/D u_ring_node.u_ready_sync.first_stage*/D
  u_ring_node.core_errors*/D u_ring_node.core_groups*/D}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring

# Tied lanes between tiles
set tied_lanes {}
foreach tile {u_tile_w0 u_tile_w1 u_tile_w2 u_tile_e0 u_tile_e1 u_tile_e2} {
  for {set bit 192} {$bit < 256} {incr bit} {
    lappend tied_lanes "$tile/key_out\[$bit\]" "$tile/val_out\[$bit\]"
  }
}
# Lane 3 of a tile's outward key and value buses is tied low inside the tile,
# which its timing model cannot show. Holding those pins low keeps the next
# tile's lane 3 inputs, which never change, from counting as unconstrained.
set_case_analysis 0 [get_pins $tied_lanes]
