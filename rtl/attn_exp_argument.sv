// Exponent argument

module attn_exp_argument (
  input  logic clk,
  input  logic [30:0] in_magnitude,
  input  logic in_negative,
  input  logic [23:0] in_cap_log2e,
  output logic signed [29:0] out_z
);

  // Write d = T - 2^31 as base + negative, so that a negative T needs no
  // carry chain here: base holds the magnitude, or its complement, under the
  // top bits 11 or 10, and the missing +1 enters as one more cap_log2e row.
  logic signed [32:0] offset_base;
  logic [56:0] correction;

  assign offset_base = {1'b1, !in_negative, in_magnitude ^ {31{in_negative}}};
  assign correction = in_negative ? 57'(in_cap_log2e) : 57'd0;

  // Stage 1: carry-save product
  logic [56:0] product_sum;
  logic [56:0] product_carry;

  attn_multiply_stage #(
    .A_WIDTH(33),
    .B_WIDTH(24),
    .WIDTH(57),
    .A_SIGNED(1'b1),
    .ADDENDS(1)
  ) u_product (
    .clk(clk),
    .in_a(offset_base),
    .in_b(in_cap_log2e),
    .in_addends(correction),
    .out_sum(product_sum),
    .out_carry(product_carry)
  );

  // Stage 2: sum and drop 27 fraction bits
  logic [56:0] product;

  assign product = product_sum + product_carry;

  always_ff @(posedge clk) begin
    out_z <= product[56:27];
  end

endmodule
