// Input stream and chunk buffers

module attn_input
  import attn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic reset_done,
  input  logic cfg_ready,

  input  logic in_valid,
  input  logic [1:0] in_kind,
  input  logic in_last,
  input  logic [BEAT_WIDTH-1:0] in_data,
  input  logic [EXPONENT_WIDTH-1:0] in_scale,
  output logic in_credit,
  output logic core_ready,

  input  logic [1:0] credit_request,
  input  logic [1:0] key_reads_done,
  input  logic [1:0] value_reads_done,
  input  logic [1:0] chunk_taken,
  output logic [1:0] chunk_ready,
  output logic [1:0] chunk_first,
  output logic [1:0] chunk_last,

  output logic query_valid,
  output logic [BEAT_WIDTH-1:0] query_data,
  output logic [EXPONENT_WIDTH-1:0] query_scale,
  output logic [2:0] query_index,
  input  logic query_ready,

  output logic [1:0] key_lo_wr_en,
  output logic [1:0] key_hi_wr_en,
  output logic [1:0] value_lo_wr_en,
  output logic [1:0] value_hi_wr_en,
  output logic [KEY_ADDR_WIDTH-1:0] kv_wr_addr,
  output logic [BEAT_WIDTH-1:0] kv_wr_data,
  output logic [1:0] scale_wr_en,
  output logic [KEY_ADDR_WIDTH-1:0] scale_wr_addr,
  output logic [SCALE_WORD_WIDTH-1:0] scale_wr_data,

  output logic early_error,
  output logic overrun_error,
  output logic kind_error,
  output logic last_error
);

  logic beat_valid;
  input_beat_t beat;
  logic early_beat;
  logic overrun_beat;
  logic kind_mismatch;
  logic misplaced_last;

  logic head_valid;
  input_beat_t head;
  logic pop;
  logic overflow;

  logic [1:0] keys_free;
  logic [1:0] values_free;
  logic key_space;
  logic value_space;
  logic query_space;
  logic pop_query;
  logic pop_key;
  logic pop_value;
  logic [1:0] pop_buffer;
  logic query_clk;

  logic scale_low_masked;
  logic [EXPONENT_WIDTH-1:0] scale_low_exponent;

  // Credits
  attn_input_credit u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .reset_done(reset_done),
    .cfg_ready(cfg_ready),
    .credit_request(credit_request),
    .in_credit(in_credit),
    .core_ready(core_ready)
  );

  // Pins and decode
  attn_input_decode u_decode (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_last(in_last),
    .in_data(in_data),
    .in_scale(in_scale),
    .in_credit(in_credit),
    .beat_valid(beat_valid),
    .beat(beat),
    .early_beat(early_beat),
    .overrun_beat(overrun_beat),
    .kind_mismatch(kind_mismatch),
    .misplaced_last(misplaced_last)
  );

  // Skid buffer
  attn_input_skid #(
    .WIDTH($bits(input_beat_t)),
    .DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(beat_valid),
    .push_data(beat),
    .head_valid(head_valid),
    .head_data(head),
    .pop(pop),
    .overflow(overflow)
  );

  // Release the head once its buffer or the query port can take it. A done pulse frees the
  // buffer in its own cycle, so the write lands in the cycle after it.
  assign key_space = keys_free[head.buffer] || key_reads_done[head.buffer];
  assign value_space = values_free[head.buffer] || value_reads_done[head.buffer];
  assign query_space = !query_valid || query_ready;

  assign pop_query = head_valid && head.query && query_space;
  assign pop_key = head_valid && !head.query && !head.value && key_space;
  assign pop_value = head_valid && !head.query && head.value && value_space;
  assign pop = pop_query || pop_key || pop_value;
  assign pop_buffer = head.buffer ? 2'b10 : 2'b01;

  // Drive the memory write requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_lo_wr_en <= 2'b00;
      value_lo_wr_en <= 2'b00;
      key_hi_wr_en <= 2'b00;
      value_hi_wr_en <= 2'b00;
      scale_wr_en <= 2'b00;
    end else begin
      key_lo_wr_en <= pop_key && !head.half ? pop_buffer : 2'b00;
      value_lo_wr_en <= pop_value && !head.half ? pop_buffer : 2'b00;
      key_hi_wr_en <= pop_key && head.half ? pop_buffer : 2'b00;
      value_hi_wr_en <= pop_value && head.half ? pop_buffer : 2'b00;
      scale_wr_en <= pop_key && head.half ? pop_buffer : 2'b00;
    end
  end

  // Load the shared write word in every cycle, since only the enables qualify it
  always_ff @(posedge clk) begin
    kv_wr_addr <= head.index;
    kv_wr_data <= head.data;
  end

  // Assemble the scale word from both key beats
  always_ff @(posedge clk) begin
    if (pop_key && !head.half) begin
      scale_low_masked <= head.masked;
      scale_low_exponent <= head.exponent;
    end
    if (pop_key && head.half) begin
      scale_wr_addr <= head.index;
      scale_wr_data <= {scale_low_masked || head.masked, head.exponent, scale_low_exponent};
    end
  end

  // Offer query beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
    end else if (query_space) begin
      query_valid <= pop_query;
    end
  end

  attn_clock_gate u_query_gate (
    .clk(clk),
    .enable(pop_query),
    .test_enable(test_mode),
    .gated_clk(query_clk)
  );

  always_ff @(posedge query_clk) begin
    query_data <= head.data;
    query_scale <= head.exponent;
    query_index <= {head.index[1:0], head.half};
  end

  // Track buffer use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keys_free <= 2'b11;
      values_free <= 2'b11;
    end else begin
      keys_free <= (keys_free | key_reads_done) & ~chunk_taken;
      values_free <= (values_free | value_reads_done) & ~chunk_taken;
    end
  end

  // Report filled chunks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_ready <= 2'b00;
      chunk_first <= 2'b00;
      chunk_last <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (chunk_taken[b]) begin
          chunk_ready[b] <= 1'b0;
        end else if (pop_value && head.chunk_end && head.buffer == b[0]) begin
          chunk_ready[b] <= 1'b1;
          chunk_first[b] <= head.group_first;
          chunk_last[b] <= head.group_last;
        end
      end
    end
  end

  // Keep the error flags until the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_error <= 1'b0;
      overrun_error <= 1'b0;
      kind_error <= 1'b0;
      last_error <= 1'b0;
    end else begin
      early_error <= early_error || early_beat;
      overrun_error <= overrun_error || overrun_beat || overflow;
      kind_error <= kind_error || kind_mismatch;
      last_error <= last_error || misplaced_last;
    end
  end

endmodule
