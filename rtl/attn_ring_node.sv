// Register ring node

module attn_ring_node
  import attn_pkg::*;
  import attn_center_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic config_request,
  output logic [15:0] config_cap,
  output logic [24:0] config_inv_cap,
  output logic [23:0] config_cap_log2e,
  input  logic config_acknowledge,
  input  logic [3:0] status_errors,
  input  logic [15:0] status_groups,
  input  logic core_ready
);

  localparam int ENGINE_STEPS = 13;

  // Synchronise the core's handshake and ready level
  logic acknowledge;
  logic ready;

  attn_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(config_acknowledge),
    .sync_out(acknowledge)
  );

  attn_sync u_ready_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(core_ready),
    .sync_out(ready)
  );

  // Decode the arriving frame
  logic [1:0] frame_kind;
  logic [5:0] frame_hops;
  logic [7:0] frame_address;
  logic [31:0] frame_data;
  logic request_here;
  logic write_here;

  assign frame_kind = ring_in_data[47:46];
  assign frame_hops = ring_in_data[45:40];
  assign frame_address = ring_in_data[39:32];
  assign frame_data = ring_in_data[31:0];
  assign request_here = ring_in_valid && (frame_kind == FRAME_WRITE || frame_kind == FRAME_READ) && frame_hops == 6'd0;
  assign write_here = request_here && frame_kind == FRAME_WRITE;

  // Registers after this frame's access
  logic [15:0] cap;
  logic cap_error;
  logic [3:0] core_errors;
  logic [15:0] core_groups;
  logic cap_write;
  logic cap_legal;
  logic [15:0] next_cap;
  logic next_cap_error;
  logic [31:0] status_word;
  logic [31:0] response_data;

  assign cap_write = write_here && frame_address == ADDRESS_CAP;
  assign cap_legal = frame_data >= 32'(CAP_MIN) && frame_data <= 32'(CAP_MAX);
  assign next_cap = (cap_write && cap_legal) ? frame_data[15:0] : cap;
  assign next_cap_error = (cap_error && !(write_here && frame_address == ADDRESS_STATUS && frame_data[1]))
                        || (cap_write && !cap_legal);
  assign status_word = {20'd0, core_errors, 6'd0, next_cap_error, ready};

  always_comb begin
    case (frame_address)
      ADDRESS_ID: response_data = BLOCK_ID;
      ADDRESS_CAP: response_data = {16'd0, next_cap};
      ADDRESS_STATUS: response_data = status_word;
      ADDRESS_GROUPS: response_data = {16'd0, core_groups};
      default: response_data = '0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cap <= CAP_RESET;
      cap_error <= 1'b0;
    end else if (request_here) begin
      cap <= next_cap;
      cap_error <= next_cap_error;
    end
  end

  // Forward, answer or pass each frame one cycle later
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (request_here) begin
        ring_out_data <= {FRAME_RESPONSE, 6'd0, frame_address, response_data};
      end else if (ring_in_valid && (frame_kind == FRAME_WRITE || frame_kind == FRAME_READ)) begin
        ring_out_data <= {frame_kind, frame_hops - 6'd1, frame_address, frame_data};
      end else if (ring_in_valid) begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // Derive 1/cap and cap log2(e) two bits a cycle
  // floor(2^37 / cap) by restoring division, starting from the partial
  // remainder 2^12 because cap >= 2^12 leaves the higher quotient bits zero,
  // and inv_cap drops its last bit. cap * 1512775 accumulates over the cap
  // bits, top pair first.
  // A CAP write that arrives while the engine runs waits for the end of the
  // run and replaces any older waiting write. Restarting on every write
  // instead starves the engine under writes closer together than one run.
  logic cap_accepted;
  logic [15:0] engine_cap;
  logic [3:0] engine_step;
  logic engine_busy;
  logic engine_last;
  logic engine_start;
  logic waiting;
  logic [15:0] waiting_cap;
  logic [15:0] remainder;
  logic [23:0] quotient;
  logic [35:0] product;
  logic [16:0] first_trial;
  logic [16:0] first_difference;
  logic [15:0] first_remainder;
  logic [16:0] second_trial;
  logic [16:0] second_difference;
  logic [35:0] product_step;

  assign cap_accepted = cap_write && cap_legal;
  assign engine_last = engine_busy && engine_step == 4'(ENGINE_STEPS - 1);
  assign engine_start = (cap_accepted || waiting) && (!engine_busy || engine_last);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      engine_cap <= CAP_RESET;
      engine_step <= '0;
      engine_busy <= 1'b1;
      waiting <= 1'b0;
    end else begin
      if (engine_start) begin
        engine_cap <= cap_accepted ? frame_data[15:0] : waiting_cap;
        engine_step <= '0;
        engine_busy <= 1'b1;
      end else if (engine_busy) begin
        engine_step <= engine_step + 4'd1;
        engine_busy <= !engine_last;
      end
      if (engine_start) begin
        waiting <= 1'b0;
      end else if (cap_accepted) begin
        waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (cap_accepted) begin
      waiting_cap <= frame_data[15:0];
    end
  end

  // Take two division steps and one pair of cap bits
  assign first_trial = (engine_step == 4'd0) ? 17'h1000 : {remainder, 1'b0};
  assign first_difference = first_trial - 17'(engine_cap);
  assign first_remainder = first_difference[16] ? first_trial[15:0] : first_difference[15:0];
  assign second_trial = {first_remainder, 1'b0};
  assign second_difference = second_trial - 17'(engine_cap);
  assign product_step = (engine_cap[4'd15 - {engine_step[2:0], 1'b0}] ? 36'(LOG2E_Q20) << 1 : 36'd0)
                      + (engine_cap[4'd14 - {engine_step[2:0], 1'b0}] ? 36'(LOG2E_Q20) : 36'd0);

  always_ff @(posedge ring_clk) begin
    if (engine_busy) begin
      remainder <= second_difference[16] ? second_trial[15:0] : second_difference[15:0];
      quotient <= {quotient[21:0], !first_difference[16], !second_difference[16]};
      if (engine_step < 4'd8) begin
        product <= ((engine_step == 4'd0) ? 36'd0 : {product[33:0], 2'b00}) + product_step;
      end
    end
  end

  // Keep the last finished triple for the handshake
  logic done_valid;
  logic [15:0] done_cap;
  logic [24:0] done_inv_cap;
  logic [23:0] done_cap_log2e;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      done_valid <= 1'b0;
    end else if (engine_last) begin
      done_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && engine_last) begin
      done_cap <= engine_cap;
      done_inv_cap <= {quotient, !first_difference[16]};
      done_cap_log2e <= product[35:12];
    end
  end

  // Send the configuration and collect the status, over and over
  // New values are loaded only while both request and acknowledge are low,
  // so they are stable whenever the core can sample them.
  logic round_start;

  assign round_start = !config_request && !acknowledge && done_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
      core_errors <= '0;
      core_groups <= '0;
    end else if (round_start) begin
      config_request <= 1'b1;
    end else if (config_request && acknowledge) begin
      config_request <= 1'b0;
      core_errors <= status_errors;
      core_groups <= status_groups;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && round_start) begin
      config_cap <= done_cap;
      config_inv_cap <= done_inv_cap;
      config_cap_log2e <= done_cap_log2e;
    end
  end

endmodule
