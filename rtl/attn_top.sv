// Millrace-ATTN top level

module attn_top
  import attn_pkg::*;
  import attn_tile_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic test_mode,

  input  logic in_valid,
  input  logic [1:0] in_kind,
  input  logic in_last,
  input  logic [BEAT_WIDTH-1:0] in_data,
  // Bits 15:10 of the scale sideband carry nothing
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCALE_WIDTH-1:0] in_scale,
  // verilator lint_on UNUSEDSIGNAL
  output logic in_credit,

  output logic out_valid,
  output logic out_last,
  output logic [OUT_WIDTH-1:0] out_data,
  input  logic out_ready,

  input  logic ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS:0] scan_out
);

  // resets
  logic core_rst_sync_n;
  logic core_rst_n;
  logic [TILES_PER_SIDE-1:0] west_rst_n;
  logic [TILES_PER_SIDE-1:0] east_rst_n;
  logic reset_done;
  logic ring_rst_sync_n;

  // input to sequencer
  logic [1:0] chunk_ready;
  logic [1:0] chunk_first;
  logic [1:0] chunk_last;
  logic [1:0] chunk_taken;
  logic [1:0] credit_request;
  logic [1:0] key_reads_done;
  logic [1:0] value_reads_done;
  logic query_valid;
  logic [BEAT_WIDTH-1:0] query_data;
  logic [EXPONENT_WIDTH-1:0] query_scale;
  logic [2:0] query_index;
  logic query_ready;

  // memory writes
  logic [1:0] key_lo_wr_en;
  logic [1:0] key_hi_wr_en;
  logic [1:0] value_lo_wr_en;
  logic [1:0] value_hi_wr_en;
  logic [KEY_ADDR_WIDTH-1:0] kv_wr_addr;
  logic [BEAT_WIDTH-1:0] kv_wr_data;
  logic [1:0] scale_wr_en;
  logic [KEY_ADDR_WIDTH-1:0] scale_wr_addr;
  logic [SCALE_WORD_WIDTH-1:0] scale_wr_data;

  // memory reads
  logic [1:0] key_rd_en;
  logic [KEY_ADDR_WIDTH-1:0] key_rd_addr;
  logic [1:0][BEAT_WIDTH-1:0] key_lo_rd_data;
  logic [1:0][BEAT_WIDTH-1:0] key_hi_rd_data;
  logic [1:0][SCALE_WORD_WIDTH-1:0] scale_rd_data;
  logic [1:0] value_rd_en;
  logic [KEY_ADDR_WIDTH-1:0] value_rd_addr;
  logic [1:0][BEAT_WIDTH-1:0] value_lo_rd_data;
  logic [1:0][BEAT_WIDTH-1:0] value_hi_rd_data;

  // configuration and status
  logic cfg_ready;
  logic core_ready;
  logic config_request;
  logic config_acknowledge;
  logic [CAP_WIDTH-1:0] config_cap;
  logic [INV_CAP_WIDTH-1:0] config_inv_cap;
  logic [CAP_LOG2E_WIDTH-1:0] config_cap_log2e;
  logic [3:0] status_errors;
  logic [15:0] status_groups;
  // verilator lint_off UNUSEDSIGNAL
  logic [CAP_WIDTH-1:0] cfg_cap;
  // verilator lint_on UNUSEDSIGNAL
  logic [INV_CAP_WIDTH-1:0] cfg_inv_cap;
  logic [CAP_LOG2E_WIDTH-1:0] cfg_cap_log2e;
  logic early_error;
  logic overrun_error;
  logic kind_error;
  logic last_error;
  logic group_done;
  logic [15:0] groups;

  // drain
  logic drain_ready;
  logic drain_issue;
  logic quotient_valid;
  logic [BF16_WIDTH-1:0] quotient;
  // The output unit counts its own beats and needs no group end marker
  // verilator lint_off UNUSEDSIGNAL
  logic quotient_last;
  // verilator lint_on UNUSEDSIGNAL

  // Tile rows, position 0 at the center. Outward buses at position i enter tile i, inward buses
  // at position i leave it. The far tile's outward buses end at position 4.
  // verilator lint_off UNUSEDSIGNAL
  logic [CTL_WIDTH-1:0] west_ctl [TILES_PER_SIDE+1];
  logic [SIDE_WIDTH-1:0] west_key [TILES_PER_SIDE+1];
  logic [SIDE_WIDTH-1:0] west_val [TILES_PER_SIDE+1];
  logic [PROB_BUS_WIDTH-1:0] west_prob [TILES_PER_SIDE+1];
  logic [CTL_WIDTH-1:0] east_ctl [TILES_PER_SIDE+1];
  logic [SIDE_WIDTH-1:0] east_key [TILES_PER_SIDE+1];
  logic [SIDE_WIDTH-1:0] east_val [TILES_PER_SIDE+1];
  logic [PROB_BUS_WIDTH-1:0] east_prob [TILES_PER_SIDE+1];
  logic [SCAN_CHAINS-1:0] west_scan [TILES_PER_SIDE];
  logic [SCAN_CHAINS-1:0] east_scan [TILES_PER_SIDE];
  // verilator lint_on UNUSEDSIGNAL
  logic [CHAIN_WIDTH-1:0] west_chain [TILES_PER_SIDE+1];
  logic [PARTIAL_BUS_WIDTH-1:0] west_part [TILES_PER_SIDE+1];
  logic [CHAIN_WIDTH-1:0] west_store [TILES_PER_SIDE+1];
  logic [CHAIN_WIDTH-1:0] east_chain [TILES_PER_SIDE+1];
  logic [PARTIAL_BUS_WIDTH-1:0] east_part [TILES_PER_SIDE+1];
  logic [CHAIN_WIDTH-1:0] east_store [TILES_PER_SIDE+1];

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Core reset
  attn_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(rst_n),
    .sync_out(core_rst_sync_n)
  );

  attn_reset_pipeline u_reset_spine (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .core_rst_n(core_rst_n),
    .west_rst_n(west_rst_n),
    .east_rst_n(east_rst_n),
    .reset_done(reset_done)
  );

  // Ring reset
  attn_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .async_in(ring_rst_n),
    .sync_out(ring_rst_sync_n)
  );

  // Input stream
  attn_input u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .reset_done(reset_done),
    .cfg_ready(cfg_ready),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_last(in_last),
    .in_data(in_data),
    .in_scale(in_scale[EXPONENT_WIDTH-1:0]),
    .in_credit(in_credit),
    .core_ready(core_ready),
    .credit_request(credit_request),
    .key_reads_done(key_reads_done),
    .value_reads_done(value_reads_done),
    .chunk_taken(chunk_taken),
    .chunk_ready(chunk_ready),
    .chunk_first(chunk_first),
    .chunk_last(chunk_last),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_scale(query_scale),
    .query_index(query_index),
    .query_ready(query_ready),
    .key_lo_wr_en(key_lo_wr_en),
    .key_hi_wr_en(key_hi_wr_en),
    .value_lo_wr_en(value_lo_wr_en),
    .value_hi_wr_en(value_hi_wr_en),
    .kv_wr_addr(kv_wr_addr),
    .kv_wr_data(kv_wr_data),
    .scale_wr_en(scale_wr_en),
    .scale_wr_addr(scale_wr_addr),
    .scale_wr_data(scale_wr_data),
    .early_error(early_error),
    .overrun_error(overrun_error),
    .kind_error(kind_error),
    .last_error(last_error)
  );

  // Key buffers
  attn_sram_64x256 u_kv_k_lo_ping (
    .clk(clk),
    .rd_en(key_rd_en[0]),
    .rd_addr(key_rd_addr),
    .wr_en(key_lo_wr_en[0]),
    .wr_addr(kv_wr_addr),
    .wr_data(kv_wr_data),
    .rd_data(key_lo_rd_data[0])
  );

  attn_sram_64x256 u_kv_k_lo_pong (
    .clk(clk),
    .rd_en(key_rd_en[1]),
    .rd_addr(key_rd_addr),
    .wr_en(key_lo_wr_en[1]),
    .wr_addr(kv_wr_addr),
    .wr_data(kv_wr_data),
    .rd_data(key_lo_rd_data[1])
  );

  attn_sram_64x256 u_kv_k_hi_ping (
    .clk(clk),
    .rd_en(key_rd_en[0]),
    .rd_addr(key_rd_addr),
    .wr_en(key_hi_wr_en[0]),
    .wr_addr(kv_wr_addr),
    .wr_data(kv_wr_data),
    .rd_data(key_hi_rd_data[0])
  );

  attn_sram_64x256 u_kv_k_hi_pong (
    .clk(clk),
    .rd_en(key_rd_en[1]),
    .rd_addr(key_rd_addr),
    .wr_en(key_hi_wr_en[1]),
    .wr_addr(kv_wr_addr),
    .wr_data(kv_wr_data),
    .rd_data(key_hi_rd_data[1])
  );

  // Value buffers
  attn_sram_64x256 u_kv_v_lo_ping (
    .clk(clk),
    .rd_en(value_rd_en[0]),
    .rd_addr(value_rd_addr),
    .wr_en(value_lo_wr_en[0]),
    .wr_addr(kv_wr_addr),
    .wr_data(kv_wr_data),
    .rd_data(value_lo_rd_data[0])
  );

  attn_sram_64x256 u_kv_v_lo_pong (
    .clk(clk),
    .rd_en(value_rd_en[1]),
    .rd_addr(value_rd_addr),
    .wr_en(value_lo_wr_en[1]),
    .wr_addr(kv_wr_addr),
    .wr_data(kv_wr_data),
    .rd_data(value_lo_rd_data[1])
  );

  attn_sram_64x256 u_kv_v_hi_ping (
    .clk(clk),
    .rd_en(value_rd_en[0]),
    .rd_addr(value_rd_addr),
    .wr_en(value_hi_wr_en[0]),
    .wr_addr(kv_wr_addr),
    .wr_data(kv_wr_data),
    .rd_data(value_hi_rd_data[0])
  );

  attn_sram_64x256 u_kv_v_hi_pong (
    .clk(clk),
    .rd_en(value_rd_en[1]),
    .rd_addr(value_rd_addr),
    .wr_en(value_hi_wr_en[1]),
    .wr_addr(kv_wr_addr),
    .wr_data(kv_wr_data),
    .rd_data(value_hi_rd_data[1])
  );

  // Scale store
  attn_sram_64x21 u_scale_ping (
    .clk(clk),
    .rd_en(key_rd_en[0]),
    .rd_addr(key_rd_addr),
    .wr_en(scale_wr_en[0]),
    .wr_addr(scale_wr_addr),
    .wr_data(scale_wr_data),
    .rd_data(scale_rd_data[0])
  );

  attn_sram_64x21 u_scale_pong (
    .clk(clk),
    .rd_en(key_rd_en[1]),
    .rd_addr(key_rd_addr),
    .wr_en(scale_wr_en[1]),
    .wr_addr(scale_wr_addr),
    .wr_data(scale_wr_data),
    .rd_data(scale_rd_data[1])
  );

  // Sequencer, exchange, probabilities and divider
  attn_array_control u_array (
    .clk(clk),
    .rst_n(core_rst_n),
    .chunk_ready(chunk_ready),
    .chunk_first(chunk_first),
    .chunk_last(chunk_last),
    .chunk_taken(chunk_taken),
    .credit_request(credit_request),
    .key_reads_done(key_reads_done),
    .value_reads_done(value_reads_done),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_scale(query_scale),
    .query_index(query_index),
    .query_ready(query_ready),
    .key_rd_en(key_rd_en),
    .key_rd_addr(key_rd_addr),
    .key_lo_rd_data(key_lo_rd_data),
    .key_hi_rd_data(key_hi_rd_data),
    .scale_rd_data(scale_rd_data),
    .value_rd_en(value_rd_en),
    .value_rd_addr(value_rd_addr),
    .value_lo_rd_data(value_lo_rd_data),
    .value_hi_rd_data(value_hi_rd_data),
    .cfg_inv_cap(cfg_inv_cap),
    .cfg_cap_log2e(cfg_cap_log2e),
    .west_ctl(west_ctl[0]),
    .west_key(west_key[0]),
    .west_val(west_val[0]),
    .west_prob(west_prob[0]),
    .west_chain(west_chain[0]),
    .west_part(west_part[0]),
    .west_store(west_store[0]),
    .east_ctl(east_ctl[0]),
    .east_key(east_key[0]),
    .east_val(east_val[0]),
    .east_prob(east_prob[0]),
    .east_chain(east_chain[0]),
    .east_part(east_part[0]),
    .east_store(east_store[0]),
    .drain_ready(drain_ready),
    .drain_issue(drain_issue),
    .quotient_valid(quotient_valid),
    .quotient(quotient),
    .quotient_last(quotient_last)
  );

  // Tie the far ends: no partials beyond the far tile, and its chain turns back on the store bus
  assign west_part[TILES_PER_SIDE] = '0;
  assign east_part[TILES_PER_SIDE] = '0;
  assign west_store[TILES_PER_SIDE] = west_chain[TILES_PER_SIDE];
  assign east_store[TILES_PER_SIDE] = east_chain[TILES_PER_SIDE];

  // West tiles
  attn_tile u_tile_w0 (
    .clk(clk),
    .rst_n(west_rst_n[0]),
    .scan_en(scan_en),
    .scan_in('0),
    .test_mode(test_mode),
    .scan_out(west_scan[0]),
    .ctl_in(west_ctl[0]),
    .key_in(west_key[0]),
    .val_in(west_val[0]),
    .prob_in(west_prob[0]),
    .chain_in(west_chain[0]),
    .part_out(west_part[0]),
    .store_out(west_store[0]),
    .ctl_out(west_ctl[1]),
    .key_out(west_key[1]),
    .val_out(west_val[1]),
    .prob_out(west_prob[1]),
    .chain_out(west_chain[1]),
    .part_in(west_part[1]),
    .store_in(west_store[1])
  );

  attn_tile u_tile_w1 (
    .clk(clk),
    .rst_n(west_rst_n[1]),
    .scan_en(scan_en),
    .scan_in('0),
    .test_mode(test_mode),
    .scan_out(west_scan[1]),
    .ctl_in(west_ctl[1]),
    .key_in(west_key[1]),
    .val_in(west_val[1]),
    .prob_in(west_prob[1]),
    .chain_in(west_chain[1]),
    .part_out(west_part[1]),
    .store_out(west_store[1]),
    .ctl_out(west_ctl[2]),
    .key_out(west_key[2]),
    .val_out(west_val[2]),
    .prob_out(west_prob[2]),
    .chain_out(west_chain[2]),
    .part_in(west_part[2]),
    .store_in(west_store[2])
  );

  attn_tile u_tile_w2 (
    .clk(clk),
    .rst_n(west_rst_n[2]),
    .scan_en(scan_en),
    .scan_in('0),
    .test_mode(test_mode),
    .scan_out(west_scan[2]),
    .ctl_in(west_ctl[2]),
    .key_in(west_key[2]),
    .val_in(west_val[2]),
    .prob_in(west_prob[2]),
    .chain_in(west_chain[2]),
    .part_out(west_part[2]),
    .store_out(west_store[2]),
    .ctl_out(west_ctl[3]),
    .key_out(west_key[3]),
    .val_out(west_val[3]),
    .prob_out(west_prob[3]),
    .chain_out(west_chain[3]),
    .part_in(west_part[3]),
    .store_in(west_store[3])
  );

  attn_tile u_tile_w3 (
    .clk(clk),
    .rst_n(west_rst_n[3]),
    .scan_en(scan_en),
    .scan_in('0),
    .test_mode(test_mode),
    .scan_out(west_scan[3]),
    .ctl_in(west_ctl[3]),
    .key_in(west_key[3]),
    .val_in(west_val[3]),
    .prob_in(west_prob[3]),
    .chain_in(west_chain[3]),
    .part_out(west_part[3]),
    .store_out(west_store[3]),
    .ctl_out(west_ctl[4]),
    .key_out(west_key[4]),
    .val_out(west_val[4]),
    .prob_out(west_prob[4]),
    .chain_out(west_chain[4]),
    .part_in(west_part[4]),
    .store_in(west_store[4])
  );

  // East tiles
  attn_tile u_tile_e0 (
    .clk(clk),
    .rst_n(east_rst_n[0]),
    .scan_en(scan_en),
    .scan_in('0),
    .test_mode(test_mode),
    .scan_out(east_scan[0]),
    .ctl_in(east_ctl[0]),
    .key_in(east_key[0]),
    .val_in(east_val[0]),
    .prob_in(east_prob[0]),
    .chain_in(east_chain[0]),
    .part_out(east_part[0]),
    .store_out(east_store[0]),
    .ctl_out(east_ctl[1]),
    .key_out(east_key[1]),
    .val_out(east_val[1]),
    .prob_out(east_prob[1]),
    .chain_out(east_chain[1]),
    .part_in(east_part[1]),
    .store_in(east_store[1])
  );

  attn_tile u_tile_e1 (
    .clk(clk),
    .rst_n(east_rst_n[1]),
    .scan_en(scan_en),
    .scan_in('0),
    .test_mode(test_mode),
    .scan_out(east_scan[1]),
    .ctl_in(east_ctl[1]),
    .key_in(east_key[1]),
    .val_in(east_val[1]),
    .prob_in(east_prob[1]),
    .chain_in(east_chain[1]),
    .part_out(east_part[1]),
    .store_out(east_store[1]),
    .ctl_out(east_ctl[2]),
    .key_out(east_key[2]),
    .val_out(east_val[2]),
    .prob_out(east_prob[2]),
    .chain_out(east_chain[2]),
    .part_in(east_part[2]),
    .store_in(east_store[2])
  );

  attn_tile u_tile_e2 (
    .clk(clk),
    .rst_n(east_rst_n[2]),
    .scan_en(scan_en),
    .scan_in('0),
    .test_mode(test_mode),
    .scan_out(east_scan[2]),
    .ctl_in(east_ctl[2]),
    .key_in(east_key[2]),
    .val_in(east_val[2]),
    .prob_in(east_prob[2]),
    .chain_in(east_chain[2]),
    .part_out(east_part[2]),
    .store_out(east_store[2]),
    .ctl_out(east_ctl[3]),
    .key_out(east_key[3]),
    .val_out(east_val[3]),
    .prob_out(east_prob[3]),
    .chain_out(east_chain[3]),
    .part_in(east_part[3]),
    .store_in(east_store[3])
  );

  attn_tile u_tile_e3 (
    .clk(clk),
    .rst_n(east_rst_n[3]),
    .scan_en(scan_en),
    .scan_in('0),
    .test_mode(test_mode),
    .scan_out(east_scan[3]),
    .ctl_in(east_ctl[3]),
    .key_in(east_key[3]),
    .val_in(east_val[3]),
    .prob_in(east_prob[3]),
    .chain_in(east_chain[3]),
    .part_out(east_part[3]),
    .store_out(east_store[3]),
    .ctl_out(east_ctl[4]),
    .key_out(east_key[4]),
    .val_out(east_val[4]),
    .prob_out(east_prob[4]),
    .chain_out(east_chain[4]),
    .part_in(east_part[4]),
    .store_in(east_store[4])
  );

  // Output
  attn_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .drain_issue(drain_issue),
    .drain_ready(drain_ready),
    .in_valid(quotient_valid),
    .in_q(quotient),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(out_ready),
    .group_done(group_done)
  );

  // Count finished groups for the ring's GROUPS register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      groups <= '0;
    end else if (group_done) begin
      groups <= groups + 16'd1;
    end
  end

  // Configuration copy and status, core end. The error flags go in the order of their STATUS bits.
  attn_config_receiver u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .config_request(config_request),
    .config_cap(config_cap),
    .config_inv_cap(config_inv_cap),
    .config_cap_log2e(config_cap_log2e),
    .config_acknowledge(config_acknowledge),
    .errors({last_error, kind_error, overrun_error, early_error}),
    .groups(groups),
    .status_errors(status_errors),
    .status_groups(status_groups),
    .cfg_ready(cfg_ready),
    .cfg_cap(cfg_cap),
    .cfg_inv_cap(cfg_inv_cap),
    .cfg_cap_log2e(cfg_cap_log2e)
  );

  // Register ring node
  attn_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .config_request(config_request),
    .config_cap(config_cap),
    .config_inv_cap(config_inv_cap),
    .config_cap_log2e(config_cap_log2e),
    .config_acknowledge(config_acknowledge),
    .status_errors(status_errors),
    .status_groups(status_groups),
    .core_ready(core_ready)
  );

endmodule
