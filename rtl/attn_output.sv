// Output beat assembly and stream

module attn_output
  import attn_center_pkg::*;
#(
  parameter int PIPE_DEPTH = DRAIN_PIPE_DEPTH,
  parameter int SLOTS = output_slots(PIPE_DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic drain_issue,
  output logic drain_ready,
  input  logic in_valid,
  input  logic [15:0] in_q,
  output logic out_valid,
  output logic out_last,
  output logic [127:0] out_data,
  input  logic out_ready,
  output logic group_done
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int SPAN_BITS = $clog2(SLOTS + 1);

  // Step a slot index forward by a few positions
  function automatic logic [SLOT_BITS-1:0] advance(input logic [SLOT_BITS-1:0] slot, input logic [2:0] step);
    logic [SLOT_BITS:0] next;
    next = (SLOT_BITS + 1)'(slot) + (SLOT_BITS + 1)'(step);
    if (next >= (SLOT_BITS + 1)'(SLOTS)) begin
      next = next - (SLOT_BITS + 1)'(SLOTS);
    end
    return next[SLOT_BITS-1:0];
  endfunction

  // Positions reserved by the first pair of each group of eight
  // A row's west beats take positions 8r to 8r + 3 and its east beats 8r + 4
  // to 8r + 7. Group g of a row completes west beat g and east beat g, so its
  // first pair reserves up to position 8r + 4 + g: five more for group 0,
  // one more for each later group.
  logic [4:0] issue_pair;
  logic [SPAN_BITS-1:0] span;
  logic [4:0] next_issue_pair;
  logic [SPAN_BITS:0] next_span;
  logic take;

  function automatic logic [SPAN_BITS:0] reservation(input logic [4:0] pair);
    if (pair[2:0] != 3'd0) begin
      return '0;
    end
    return (pair[4:3] == 2'd0) ? (SPAN_BITS + 1)'(5) : (SPAN_BITS + 1)'(1);
  endfunction

  assign next_issue_pair = issue_pair + 5'(drain_issue);
  assign next_span = (SPAN_BITS + 1)'(span) + (drain_issue ? reservation(issue_pair) : '0) - (SPAN_BITS + 1)'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pair <= '0;
      span <= '0;
      drain_ready <= 1'b0;
    end else begin
      issue_pair <= next_issue_pair;
      span <= next_span[SPAN_BITS-1:0];
      drain_ready <= (next_span + reservation(next_issue_pair)) <= (SPAN_BITS + 1)'(SLOTS);
    end
  end

  // Track where arriving quotients belong
  // Quotients arrive west word then east word of each pair, pairs 0 to 31 of
  // a row, so pair k holds dimensions k and 32 + k.
  logic [4:0] arrive_pair;
  logic arrive_east;
  logic [SLOT_BITS-1:0] west_slot;
  logic [SLOT_BITS-1:0] east_slot;
  logic [SLOT_BITS-1:0] target_slot;
  logic [2:0] target_lane;
  logic beat_complete;

  assign target_slot = arrive_east ? east_slot : west_slot;
  assign target_lane = arrive_pair[2:0];
  assign beat_complete = in_valid && (arrive_pair[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_pair <= '0;
      arrive_east <= 1'b0;
      west_slot <= '0;
      east_slot <= SLOT_BITS'(4);
    end else if (in_valid) begin
      arrive_east <= !arrive_east;
      if (arrive_east) begin
        arrive_pair <= arrive_pair + 5'd1;
        if (arrive_pair[2:0] == 3'd7) begin
          west_slot <= advance(west_slot, (arrive_pair[4:3] == 2'd3) ? 3'd5 : 3'd1);
          east_slot <= advance(east_slot, (arrive_pair[4:3] == 2'd3) ? 3'd5 : 3'd1);
        end
      end
    end
  end

  // Beat slots, one clock gate for each lane of each slot
  logic [SLOTS-1:0][7:0][15:0] slot_data;
  logic [SLOTS-1:0] slot_full;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic lane_clock;
      logic [15:0] word;

      attn_clock_gate u_gate (
        .clk(clk),
        .enable(in_valid && target_slot == SLOT_BITS'(slot) && target_lane == 3'(lane)),
        .test_enable(test_mode),
        .gated_clk(lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        word <= in_q;
      end

      assign slot_data[slot][lane] = word;
    end
  end

  // Move the oldest complete beat to the output register
  logic [SLOT_BITS-1:0] read_slot;
  logic [4:0] beat_count;

  assign take = slot_full[read_slot] && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      read_slot <= '0;
      beat_count <= '0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      group_done <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (beat_complete && target_slot == SLOT_BITS'(slot)) begin
          slot_full[slot] <= 1'b1;
        end else if (take && read_slot == SLOT_BITS'(slot)) begin
          slot_full[slot] <= 1'b0;
        end
      end
      if (take) begin
        read_slot <= advance(read_slot, 3'd1);
        beat_count <= beat_count + 5'd1;
        out_valid <= 1'b1;
        out_last <= (beat_count == 5'd31);
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      group_done <= out_valid && out_ready && out_last;
    end
  end

  logic out_clock;

  attn_clock_gate u_out_gate (
    .clk(clk),
    .enable(take),
    .test_enable(test_mode),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= slot_data[read_slot];
  end

  // Check the flow control of the drain
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drain_issue && !drain_ready))
        else $error("attn_output: pair issued while drain_ready is low");
      assert (!(beat_complete && slot_full[target_slot]))
        else $error("attn_output: beat written over an unread slot");
    end
  end

endmodule
