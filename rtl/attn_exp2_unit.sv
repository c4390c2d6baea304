// Exp2 unit with rounding

module attn_exp2_unit (
  input  logic clk,
  input  logic signed [29:0] in_z,
  input  logic in_mask,
  output logic [31:0] out_p
);

  // Stage 1: coefficient lookup and right shift -n
  logic [31:0] table_e0;
  logic [25:0] table_e1;
  logic [17:0] table_e2;
  logic [31:0] e0_1;
  logic [25:0] e1_1;
  logic [17:0] e2_1;
  logic [17:0] offset_1;
  logic [5:0] shift_1;
  logic mask_1;

  attn_exp2_table u_table (
    .segment(in_z[23:18]),
    .e0(table_e0),
    .e1(table_e1),
    .e2(table_e2)
  );

  always_ff @(posedge clk) begin
    e0_1 <= table_e0;
    e1_1 <= table_e1;
    e2_1 <= table_e2;
    offset_1 <= in_z[17:0];
    shift_1 <= in_z[29] ? 6'(-in_z[29:24]) : 6'd0;
    mask_1 <= in_mask;
  end

  // Stage 2: e1 * 2^18 + e2 * u, carry-save
  // The sum over 2^18 is e1 + m1, so one multiplier by u serves both
  // terms: e0 * 2^18 + (e1 + m1) * u equals e0 * 2^18 + e1 * u + m1 * u.
  logic [44:0] slope_sum_2;
  logic [44:0] slope_carry_2;
  logic [31:0] e0_2;
  logic [17:0] offset_2;
  logic [5:0] shift_2;
  logic mask_2;

  attn_multiply_stage #(
    .A_WIDTH(18),
    .B_WIDTH(18),
    .WIDTH(45),
    .A_SIGNED(1'b0),
    .ADDENDS(1)
  ) u_e2_product (
    .clk(clk),
    .in_a(e2_1),
    .in_b(offset_1),
    .in_addends(45'(e1_1) << 18),
    .out_sum(slope_sum_2),
    .out_carry(slope_carry_2)
  );

  always_ff @(posedge clk) begin
    e0_2 <= e0_1;
    offset_2 <= offset_1;
    shift_2 <= shift_1;
    mask_2 <= mask_1;
  end

  // Stage 3: slope e1 + m1, with m1 = floor(e2 * u / 2^18), and the bias
  // Half of the last kept bit, 2^(k-1) for a shift by k, joins the sum below,
  // so the result needs no increment after the shift: round half up, then
  // clear the lowest bit where the dropped bits were exactly one half.
  logic [44:0] slope_product;
  logic [26:0] slope_3;
  logic [31:0] e0_3;
  logic [50:0] bias_3;
  logic [17:0] offset_3;
  logic [5:0] shift_3;
  logic mask_3;

  assign slope_product = slope_sum_2 + slope_carry_2;

  always_ff @(posedge clk) begin
    slope_3 <= slope_product[44:18];
    e0_3 <= e0_2;
    bias_3 <= (shift_2 == 6'd0) ? 51'd0 : 51'd1 << (6'd17 + shift_2);
    offset_3 <= offset_2;
    shift_3 <= shift_2;
    mask_3 <= mask_2;
  end

  // Stage 4: e0 * 2^18 + slope * u + bias, carry-save
  logic [50:0] total_sum_4;
  logic [50:0] total_carry_4;
  logic [5:0] shift_4;
  logic mask_4;

  attn_multiply_stage #(
    .A_WIDTH(27),
    .B_WIDTH(18),
    .WIDTH(51),
    .A_SIGNED(1'b0),
    .ADDENDS(2)
  ) u_slope_product (
    .clk(clk),
    .in_a(slope_3),
    .in_b(offset_3),
    .in_addends({bias_3, 51'(e0_3) << 18}),
    .out_sum(total_sum_4),
    .out_carry(total_carry_4)
  );

  always_ff @(posedge clk) begin
    shift_4 <= shift_3;
    mask_4 <= mask_3;
  end

  // Stage 5: r + 2^(k-1), with r = e0 + m2
  logic [50:0] total;
  logic [32:0] biased_5;
  logic [5:0] shift_5;
  logic mask_5;

  assign total = total_sum_4 + total_carry_4;

  always_ff @(posedge clk) begin
    biased_5 <= total[50:18];
    shift_5 <= shift_4;
    mask_5 <= mask_4;
  end

  // Stage 6: shift right by k, even on a tie, zero for a masked key
  logic [32:0] shifted;
  logic [32:0] dropped;
  logic tie;

  assign shifted = biased_5 >> shift_5;
  assign dropped = biased_5 & ~({33{1'b1}} << shift_5);
  assign tie = (shift_5 != 6'd0) && (dropped == '0);

  always_ff @(posedge clk) begin
    if (mask_5) begin
      out_p <= '0;
    end else begin
      out_p <= {shifted[31:1], shifted[0] & !tie};
    end
  end

endmodule
