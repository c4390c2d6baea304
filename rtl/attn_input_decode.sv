// Input pin registers and beat decode

module attn_input_decode
  import attn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [1:0] in_kind,
  input  logic in_last,
  input  logic [BEAT_WIDTH-1:0] in_data,
  input  logic [EXPONENT_WIDTH-1:0] in_scale,
  input  logic in_credit,

  output logic beat_valid,
  output input_beat_t beat,

  output logic early_beat,
  output logic overrun_beat,
  output logic kind_mismatch,
  output logic misplaced_last
);

  logic pin_valid;
  logic [1:0] pin_kind;
  logic pin_last;
  logic [BEAT_WIDTH-1:0] pin_data;
  logic [EXPONENT_WIDTH-1:0] pin_scale;
  logic credit_seen;

  logic started;
  logic [1:0] grants;
  logic chunk_open;
  logic chunk_buffer;
  logic chunk_first;
  logic next_is_query;
  logic [2:0] query_count;
  logic [7:0] beat_count;

  logic opening;
  logic position_query;
  logic position_value;
  logic position_end;
  logic kind_matches;

  // Register the stream pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_kind <= in_kind;
    pin_last <= in_last;
    pin_data <= in_data;
    pin_scale <= in_scale;
  end

  // Delay each credit by one cycle before counting it. A beat sent in the cycle of the pulse then
  // finds no credit here, and a beat sent in the cycle after it does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
    end else begin
      credit_seen <= in_credit;
    end
  end

  // Sort each beat into accepted, early or without a credit
  assign early_beat = pin_valid && !started;
  assign overrun_beat = pin_valid && started && !chunk_open && grants == 2'd0;
  assign beat_valid = pin_valid && started && (chunk_open || grants != 2'd0);
  assign opening = beat_valid && !chunk_open;

  // Classify the beat by its position
  assign position_query = next_is_query;
  assign position_value = !next_is_query && beat_count[7];
  assign position_end = !next_is_query && beat_count == 8'hFF;

  always_comb begin
    if (position_query) begin
      kind_matches = pin_kind == KIND_QUERY;
    end else if (position_value) begin
      kind_matches = pin_kind == KIND_VALUE;
    end else begin
      kind_matches = pin_kind == KIND_KEY || pin_kind == KIND_MASKED;
    end
  end

  assign kind_mismatch = beat_valid && !kind_matches;
  assign misplaced_last = beat_valid && pin_last && !position_end;

  // Build the decoded beat
  always_comb begin
    beat.query = position_query;
    beat.value = position_value;
    beat.half = position_query ? query_count[0] : beat_count[0];
    beat.index = position_query ? {4'd0, query_count[2:1]} : beat_count[6:1];
    beat.buffer = chunk_buffer;
    beat.masked = !position_query && !position_value && pin_kind == KIND_MASKED;
    beat.chunk_end = position_end;
    beat.group_first = opening ? next_is_query : chunk_first;
    beat.group_last = position_end && pin_last;
    beat.exponent = pin_scale;
    beat.data = pin_data;
  end

  // Track granted credits and the first pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      grants <= 2'd0;
    end else begin
      if (credit_seen) begin
        started <= 1'b1;
      end
      grants <= grants + {1'b0, credit_seen} - {1'b0, opening};
    end
  end

  // Open and close chunks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_open <= 1'b0;
      chunk_buffer <= 1'b0;
      chunk_first <= 1'b0;
    end else if (beat_valid) begin
      if (opening) begin
        chunk_open <= 1'b1;
        chunk_first <= next_is_query;
      end
      if (position_end) begin
        chunk_open <= 1'b0;
        chunk_buffer <= !chunk_buffer;
      end
    end
  end

  // Step the position within the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_is_query <= 1'b1;
      query_count <= 3'd0;
      beat_count <= 8'd0;
    end else if (beat_valid) begin
      if (position_query) begin
        query_count <= query_count + 3'd1;
        if (query_count == 3'd7) begin
          next_is_query <= 1'b0;
        end
      end else begin
        beat_count <= beat_count + 8'd1;
        if (position_end && pin_last) begin
          next_is_query <= 1'b1;
        end
      end
    end
  end

endmodule
