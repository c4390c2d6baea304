// Tile value accumulator and shadow words

module attn_tile_accumulator
  import attn_pkg::*;
  import attn_tile_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [PROB_WIDTH-1:0] p,
  input  logic [LANE_WIDTH-1:0] values,
  input  logic swap,
  input  logic shift,
  input  logic [CHAIN_WIDTH-1:0] chain_in,
  output logic [CHAIN_WIDTH-1:0] chain_last
);

  localparam int SEGMENT_WIDTH = PRODUCT_WIDTH / 2;
  localparam int HIGH_WIDTH = ACC_WIDTH - PRODUCT_WIDTH;

  logic [PRODUCT_WIDTH-1:0] partial_sum [TILE_DIMS];
  logic [PRODUCT_WIDTH-1:0] partial_carry [TILE_DIMS];
  logic [PRODUCT_WIDTH-1:0] products [TILE_DIMS];
  logic swap_product;
  logic swap_now;
  logic swap_select [TILE_DIMS];
  logic [SEGMENT_WIDTH-1:0] active_low [TILE_DIMS];
  logic [SEGMENT_WIDTH-1:0] active_middle [TILE_DIMS];
  logic [HIGH_WIDTH-1:0] active_high [TILE_DIMS];
  logic low_carry [TILE_DIMS];
  logic middle_carry [TILE_DIMS];
  logic negative [TILE_DIMS];
  logic [HIGH_WIDTH-1:0] high_up [TILE_DIMS];
  logic [HIGH_WIDTH-1:0] high_down [TILE_DIMS];
  logic [HIGH_WIDTH-1:0] high_step [TILE_DIMS];
  logic [CHAIN_WIDTH-1:0] settled [TILE_DIMS];
  logic [CHAIN_WIDTH-1:0] shadow [TILE_DIMS];
  logic shadow_enable;
  logic shadow_clk;

  // Multiply the probability by each value, first in carry-save form
  for (genvar j = 0; j < TILE_DIMS; j++) begin : g_dim
    logic [PRODUCT_WIDTH-1:0] booth_sum;
    logic [PRODUCT_WIDTH-1:0] booth_carry;

    attn_tile_booth u_booth (
      .p(p),
      .value(values[j*ELEMENT_WIDTH +: ELEMENT_WIDTH]),
      .sum(booth_sum),
      .carry(booth_carry)
    );

    always_ff @(posedge clk) begin
      partial_sum[j] <= booth_sum;
      partial_carry[j] <= booth_carry;
    end
  end

  // Resolve the products
  always_ff @(posedge clk) begin
    for (int j = 0; j < TILE_DIMS; j++) begin
      products[j] <= partial_sum[j] + partial_carry[j];
    end
  end

  // Delay the swap with the products. Keep one copy for each dimension at the adders, because
  // its select reaches every bit of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_product <= 1'b0;
      swap_now <= 1'b0;
      for (int j = 0; j < TILE_DIMS; j++) begin
        swap_select[j] <= 1'b0;
      end
    end else begin
      swap_product <= swap;
      swap_now <= swap_product;
      for (int j = 0; j < TILE_DIMS; j++) begin
        swap_select[j] <= swap_product;
      end
    end
  end

  // Add each product in two 20-bit segments, starting from the shadow word at a swap. The low
  // segment's carry enters the middle segment one cycle later, and the middle segment's carry and
  // the product's sign reach the high bits one cycle later, so no add in the critical cycle is
  // wider than a segment. A swap settles the finished row's pending carries into the shadow word.
  always_ff @(posedge clk) begin
    for (int j = 0; j < TILE_DIMS; j++) begin
      {low_carry[j], active_low[j]} <= {1'b0, swap_select[j] ? shadow[j][SEGMENT_WIDTH-1:0] : active_low[j]}
                                     + {1'b0, products[j][SEGMENT_WIDTH-1:0]};
      {middle_carry[j], active_middle[j]} <= {1'b0, swap_select[j] ? shadow[j][PRODUCT_WIDTH-1:SEGMENT_WIDTH]
                                                                   : active_middle[j]}
                                           + {1'b0, products[j][PRODUCT_WIDTH-1:SEGMENT_WIDTH]}
                                           + (SEGMENT_WIDTH + 1)'(low_carry[j] && !swap_select[j]);
      negative[j] <= products[j][PRODUCT_WIDTH-1];
      active_high[j] <= swap_select[j] ? shadow[j][CHAIN_WIDTH-1:PRODUCT_WIDTH] : high_step[j];
    end
  end

  // Step the high bits by the pending carry less the sign, from increments formed in parallel
  always_comb begin
    for (int j = 0; j < TILE_DIMS; j++) begin
      high_up[j] = active_high[j] + HIGH_WIDTH'(1);
      high_down[j] = active_high[j] - HIGH_WIDTH'(1);
      case ({middle_carry[j], negative[j]})
        2'b10: high_step[j] = high_up[j];
        2'b01: high_step[j] = high_down[j];
        default: high_step[j] = active_high[j];
      endcase
    end
  end

  // Settle the pending carries into one plain word. The middle segment's increment uses a
  // parallel prefix of its ones, so the swap path stays short.
  always_comb begin
    for (int j = 0; j < TILE_DIMS; j++) begin
      logic [SEGMENT_WIDTH:0] ones;
      logic middle_wraps;

      ones = {active_middle[j], low_carry[j]};
      for (int span = 1; span <= SEGMENT_WIDTH; span = span * 2) begin
        ones = ones & ((ones << span) | (SEGMENT_WIDTH + 1)'((1 << span) - 1));
      end
      middle_wraps = ones[SEGMENT_WIDTH];
      settled[j][SEGMENT_WIDTH-1:0] = active_low[j];
      settled[j][PRODUCT_WIDTH-1:SEGMENT_WIDTH] = active_middle[j] ^ ones[SEGMENT_WIDTH-1:0];
      case ({middle_carry[j], middle_wraps, negative[j]})
        3'b100, 3'b010, 3'b111: settled[j][CHAIN_WIDTH-1:PRODUCT_WIDTH] = high_up[j];
        3'b110: settled[j][CHAIN_WIDTH-1:PRODUCT_WIDTH] = active_high[j] + HIGH_WIDTH'(2);
        3'b001: settled[j][CHAIN_WIDTH-1:PRODUCT_WIDTH] = high_down[j];
        default: settled[j][CHAIN_WIDTH-1:PRODUCT_WIDTH] = active_high[j];
      endcase
    end
  end

  // Swap or shift the shadow words behind one clock gate
  assign shadow_enable = swap_now || shift || !rst_n;

  attn_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_enable),
    .test_enable(test_mode),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      for (int j = 0; j < TILE_DIMS; j++) begin
        shadow[j] <= '0;
      end
    end else if (swap_now) begin
      for (int j = 0; j < TILE_DIMS; j++) begin
        shadow[j] <= settled[j];
      end
    end else begin
      shadow[0] <= chain_in;
      for (int j = 1; j < TILE_DIMS; j++) begin
        shadow[j] <= shadow[j-1];
      end
    end
  end

  assign chain_last = shadow[TILE_DIMS-1];

  // Check that a swap never meets a shift, in simulation only
  // Arm the check once rst_n has been low for RESET_ARM_CYCLES edges running.
  // The tile's rst_n comes from the top's reset spine, whose registers start
  // unknown: until the core reset reaches the tile, rst_n can show a few
  // random low cycles (six at most, two synchroniser and four spine stages,
  // at the far tiles) while the top's controls are still unreset. A real
  // reset is at least 16 cycles long.
`ifndef SYNTHESIS
  localparam int RESET_ARM_CYCLES = 8;
  logic [3:0] reset_low_cycles = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_low_cycles == RESET_ARM_CYCLES - 1) begin
        reset_seen <= 1'b1;
      end else begin
        reset_low_cycles <= reset_low_cycles + 1'b1;
      end
    end else begin
      reset_low_cycles <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(swap_now && shift));
    end
  end
`endif

endmodule
