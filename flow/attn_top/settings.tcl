# attn_top settings

# Netlist and views
set ram_dir $::env(FLOW_HOME)/platforms/asap7
set rams {fakeram7_64x256 fakeram7_64x21 fakeram7_128x64}
set netlist build/attn_top/orfs/results/asap7/attn_top/base/1_2_yosys.v
set macro_lefs [concat [lmap ram $rams {string cat $ram_dir/lef/$ram.lef}] build/attn_tile/attn_tile.lef]
# The SRAMs have one timing view, which serves every corner.
set macro_libs [dict create]
foreach corner {slow typical fast} {
  dict set macro_libs $corner [concat [lmap ram $rams {string cat $ram_dir/lib/NLDM/$ram.lib}] build/attn_tile/attn_tile_$corner.lib]
}

# Wire estimate
# On the same routed nets, extracted signal wires of 2 fF and more carried 13%
# more capacitance than the global route's estimate (run top-17, 14,220 nets).
set wire_capacitance_scale 1.13

# Outline
# The tiles stand on the spine, and the die ends two rows above them.
# Every x position is a multiple of 0.432 um (8 sites, 9 M5 tracks) and every
# y position a multiple of 2.16 um (8 rows, 45 M4 tracks), so macro pins stay
# on the top's tracks.
set core_margin 0.54
set spine_top 6.48
set top_margin 1.08
set x_grid 0.432
set y_grid 2.16
set tile_channel 4.32
set center_gap 4.32
# The pin channels carry the memories' pins and the buses down to the spine;
# the outline counts only pin_channel_cells of each for cells. At 32 um the
# west channel stood at up to 97% cell density and kept 21,951 routing
# violations after three passes (run top-11; record top-13 for 38.9 um).
set pin_channel 38.9
set pin_channel_cells 20.0
# PIN_CHANNEL sets another width for a trial; the outline still counts
# pin_channel_cells of it
if {[info exists ::env(PIN_CHANNEL)]} {
  set pin_channel $::env(PIN_CHANNEL)
}
# Beside each memory's halo on its pin edge the floorplan keeps this width
# free of cells. With 6 um, the whole uncounted width, the channels' cells
# moved into the spine under the memory groups and the global route kept
# overflow in the gaps beside tile 0 after 86 iterations; with 3 um it
# converged after 18 (runs top-10 and top-10c).
set pin_channel_free 3.0
# Beside each free strip the global placement may fill a further strip only
# to a density limit. Width 0 leaves the strips out. PIN_CHANNEL_PARTIAL
# ("WIDTH PERCENT") sets others for a trial.
set pin_channel_partial {0 100}
if {[info exists ::env(PIN_CHANNEL_PARTIAL)]} {
  set pin_channel_partial $::env(PIN_CHANNEL_PARTIAL)
}
set logic_column_min 44.0
set center_utilization 0.60

# Tiles, counted outward from the center
set west_tiles {u_tile_w0 u_tile_w1 u_tile_w2 u_tile_w3}
set east_tiles {u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3}

# Memory groups, each a column of keys outside a column of values, ping above
# pong, with their pins facing the pin channel between the columns
set west_group {outer {u_kv_k_lo_ping* u_kv_k_lo_pong*} inner {u_kv_v_lo_ping* u_kv_v_lo_pong*}}
set east_group {outer {u_kv_k_hi_ping* u_kv_k_hi_pong*} inner {u_kv_v_hi_ping* u_kv_v_hi_pong*}}

# Logic column memories, west copy first
set scale_memories {u_scale_ping* u_scale_pong*}
set store_memories {*u_acc_west* *u_acc_east*}

# Pins
set edge_layer M6
set north_layer M5
set south_layer M5
set north_pins {in_valid in_kind in_last in_scale in_data in_credit}
set south_pins {out_valid out_last out_data out_ready}
set clock_pins {clk ring_clk rst_n ring_rst_n scan_en test_mode}
set west_pins {ring_in_valid ring_in_data scan_in}
set east_pins {ring_out_valid ring_out_data scan_out}
set pin_step 3
set halo_x 2.16
set halo_y 0.54

# Placement and scan
# The stock move list, with cloning and load splitting, made no progress on
# the top in 15 minutes. Without them repair took 14 minutes.
set setup_repair_moves {-sequence unbuffer,sizeup,swap,buffer}
set place_density 0.62
# Port buffers and repair's repeaters through a second, incremental global
# placement (place.tcl): for trials only (PLACE_SPREAD_REPEATERS=1). On the top
# it left the legalised wire length 43% longer and setup 1.6 ns short (trial
# top-28s).
set place_spread_repeaters 0
if {[info exists ::env(PLACE_SPREAD_REPEATERS)]} {
  set place_spread_repeaters $::env(PLACE_SPREAD_REPEATERS)
}
# Each load of a constant gets its own tie cell this far from its pin
set tie_separation 0.5
set scan_chains 8
set chain_cut bands
set west_hops {u_tile_w3 u_tile_w2 u_tile_w1 u_tile_w0}
set east_hops {u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3}
set ring_chain 8
set sync_pattern *first_stage*

# Reset spine stages, each under the middle of the tile it resets
# Left to the placer, the stage of tile w0 stood at x = 509 um, 286 um east of
# its tile's clock pin, and its clock branch slewed 704 ps (run top-09, the
# tree stage). Each stage goes into the spine's upper rows at its tile's clock
# pin before the first legalisation, and the tree clocks it from that tile's
# branch.
set tile_reset_stages {}
foreach index {0 1 2 3} {
  lappend tile_reset_stages "u_reset_spine.west_rst_n\\\[$index\\\]*" u_tile_w$index
  lappend tile_reset_stages "u_reset_spine.east_rst\\\[$index\\\]*" u_tile_e$index
}
set reset_stage_y 4.86
