# attn_tile settings

# Netlist and views
set netlist build/attn_tile/orfs/results/asap7/attn_tile/base/1_2_yosys.v
set macro_lefs {}
set macro_libs {slow {} typical {} fast {}}

# Outline
# The height leaves the top's spine and margins inside the gap between the
# neighbours. Widths are multiples of 0.432 um (8 sites, 9 M5 tracks) plus the
# margins, so mirrored copies keep their pins on the top's tracks.
set tile_height 96.12
set core_margin 0.54
set width_step 0.432
set utilization 0.58

# Edge pins from south to north, as inner and outer pairs at equal heights
set edge_buses {
  part_out  part_in
  key_in    key_out
  ctl_in    ctl_out
  prob_in   prob_out
  val_in    val_out
  chain_in  chain_out
  store_out store_in
}
set edge_layer M4
set edge_keepout 2.0

# Spine pins on the south edge
set spine_layer M5
set spine_pins {clk rst_n scan_en test_mode}

# Row halo around macros
set halo_x 2.16
set halo_y 0.54

# Placement and scan
set setup_repair_moves {}
set place_density 0.66
set scan_chains 8
set chain_cut stripes
set west_hops {}
set east_hops {}
set ring_chain -1
set sync_pattern *first_stage*
