// Tile dot product

module attn_tile_dot
  import attn_pkg::*;
(
  input  logic clk,
  input  logic [LANE_WIDTH-1:0] key,
  input  logic [LANE_WIDTH-1:0] query,
  output logic signed [PARTIAL_WIDTH-1:0] partial
);

  localparam int DIGITS = ELEMENT_WIDTH / 2;
  localparam int PRODUCT_TERMS = DIGITS + 1;

  logic [PARTIAL_WIDTH-1:0] terms [TILE_DIMS][PRODUCT_TERMS];
  logic [2*TILE_DIMS-1:0][PARTIAL_WIDTH-1:0] product_terms;
  logic [PARTIAL_WIDTH-1:0] final_sum;
  logic [PARTIAL_WIDTH-1:0] final_carry;
  logic [PARTIAL_WIDTH-1:0] tree_sum;
  logic [PARTIAL_WIDTH-1:0] tree_carry;

  // Form radix-4 Booth terms of each key element times its query element, sign-extended to the
  // partial width so that the carry-save sums stay exact
  always_comb begin
    for (int j = 0; j < TILE_DIMS; j++) begin
      logic [ELEMENT_WIDTH-1:0] multiplier;
      logic signed [PARTIAL_WIDTH-1:0] multiplicand;

      multiplier = key[j*ELEMENT_WIDTH +: ELEMENT_WIDTH];
      multiplicand = PARTIAL_WIDTH'($signed(query[j*ELEMENT_WIDTH +: ELEMENT_WIDTH]));
      terms[j][DIGITS] = '0;
      for (int k = 0; k < DIGITS; k++) begin
        logic [2:0] code;
        logic [PARTIAL_WIDTH-1:0] magnitude;
        logic negative;

        code = {multiplier[2*k+1], multiplier[2*k], k == 0 ? 1'b0 : multiplier[2*k-1]};
        case (code)
          3'b001, 3'b010, 3'b101, 3'b110: magnitude = multiplicand;
          3'b011, 3'b100: magnitude = multiplicand << 1;
          default: magnitude = '0;
        endcase
        negative = code[2] && code != 3'b111;

        terms[j][k] = (magnitude ^ {PARTIAL_WIDTH{negative}}) << (2 * k);
        terms[j][DIGITS][2*k] = negative;
      end
    end
  end

  // Reduce each product to two terms
  for (genvar j = 0; j < TILE_DIMS; j++) begin : g_product
    logic [PRODUCT_TERMS-1:0][PARTIAL_WIDTH-1:0] inputs;
    logic [PARTIAL_WIDTH-1:0] product_sum;
    logic [PARTIAL_WIDTH-1:0] product_carry;

    for (genvar t = 0; t < PRODUCT_TERMS; t++) begin : g_term
      assign inputs[t] = terms[j][t];
    end

    attn_tile_reduce #(
      .TERMS(PRODUCT_TERMS),
      .WIDTH(PARTIAL_WIDTH)
    ) u_reduce (
      .terms(inputs),
      .sum(product_sum),
      .carry(product_carry)
    );

    always_ff @(posedge clk) begin
      product_terms[2*j] <= product_sum;
      product_terms[2*j+1] <= product_carry;
    end
  end

  // Reduce the products to two terms
  attn_tile_reduce #(
    .TERMS(2 * TILE_DIMS),
    .WIDTH(PARTIAL_WIDTH)
  ) u_reduce (
    .terms(product_terms),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk) begin
    final_sum <= tree_sum;
    final_carry <= tree_carry;
  end

  // Add the last two terms
  always_ff @(posedge clk) begin
    partial <= $signed(final_sum + final_carry);
  end

endmodule
