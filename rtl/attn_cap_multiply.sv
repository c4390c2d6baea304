// Score times reciprocal cap

module attn_cap_multiply (
  input  logic clk,
  input  logic signed [33:0] in_score,
  input  logic [24:0] in_inv_cap,
  output logic signed [34:0] out_x
);

  // Stage 1: carry-save product
  logic [58:0] product_sum;
  logic [58:0] product_carry;

  attn_multiply_stage #(
    .A_WIDTH(34),
    .B_WIDTH(25),
    .WIDTH(59),
    .A_SIGNED(1'b1)
  ) u_product (
    .clk(clk),
    .in_a(in_score),
    .in_b(in_inv_cap),
    .in_addends('0),
    .out_sum(product_sum),
    .out_carry(product_carry)
  );

  // Stage 2: drop 24 fraction bits
  // The clamp of x to +-(2^28 - 1) is left to the tanh unit, whose
  // saturation test for |x| >= 2^27 gives the same result on the full value.
  logic [58:0] product;

  assign product = product_sum + product_carry;

  always_ff @(posedge clk) begin
    out_x <= product[58:24];
  end

endmodule
