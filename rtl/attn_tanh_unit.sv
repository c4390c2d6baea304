// Tanh unit

module attn_tanh_unit (
  input  logic clk,
  input  logic signed [34:0] in_x,
  output logic [30:0] out_magnitude,
  output logic out_negative
);

  localparam logic [30:0] T_MAX = 31'h7FFF_FFFF;

  // Stage 1: magnitude and saturation
  logic [34:0] magnitude_x;
  logic [26:0] abs_x;
  logic saturated_1;
  logic negative_1;

  assign magnitude_x = (in_x ^ {35{in_x[34]}}) + 35'(in_x[34]);

  always_ff @(posedge clk) begin
    abs_x <= magnitude_x[26:0];
    saturated_1 <= magnitude_x[34:27] != '0;
    negative_1 <= in_x[34];
  end

  // Stage 2: coefficient lookup
  logic signed [31:0] table_c0;
  logic [27:0] table_c1;
  logic signed [22:0] table_c2;
  logic signed [31:0] c0_2;
  logic [27:0] c1_2;
  logic signed [22:0] c2_2;
  logic [19:0] offset_2;
  logic saturated_2;
  logic negative_2;

  attn_tanh_table u_table (
    .segment(abs_x[26:20]),
    .c0(table_c0),
    .c1(table_c1),
    .c2(table_c2)
  );

  always_ff @(posedge clk) begin
    c0_2 <= table_c0;
    c1_2 <= table_c1;
    c2_2 <= table_c2;
    offset_2 <= abs_x[19:0];
    saturated_2 <= saturated_1;
    negative_2 <= negative_1;
  end

  // Stage 3: c1 * 2^20 + c2 * u, carry-save
  // The sum over 2^20 is c1 + m1, so one multiplier by u serves both
  // terms: c0 * 2^20 + (c1 + m1) * u equals c0 * 2^20 + c1 * u + m1 * u.
  logic [48:0] slope_sum_3;
  logic [48:0] slope_carry_3;
  logic signed [31:0] c0_3;
  logic [19:0] offset_3;
  logic saturated_3;
  logic negative_3;

  attn_multiply_stage #(
    .A_WIDTH(23),
    .B_WIDTH(20),
    .WIDTH(49),
    .A_SIGNED(1'b1),
    .ADDENDS(1)
  ) u_c2_product (
    .clk(clk),
    .in_a(c2_2),
    .in_b(offset_2),
    .in_addends(49'(c1_2) << 20),
    .out_sum(slope_sum_3),
    .out_carry(slope_carry_3)
  );

  always_ff @(posedge clk) begin
    c0_3 <= c0_2;
    offset_3 <= offset_2;
    saturated_3 <= saturated_2;
    negative_3 <= negative_2;
  end

  // Stage 4: slope c1 + m1, with m1 = floor(c2 * u / 2^20)
  logic [48:0] slope_product;
  logic signed [28:0] slope_4;
  logic signed [31:0] c0_4;
  logic [19:0] offset_4;
  logic saturated_4;
  logic negative_4;

  assign slope_product = slope_sum_3 + slope_carry_3;

  always_ff @(posedge clk) begin
    slope_4 <= slope_product[48:20];
    c0_4 <= c0_3;
    offset_4 <= offset_3;
    saturated_4 <= saturated_3;
    negative_4 <= negative_3;
  end

  // Stage 5: c0 * 2^20 + slope * u, carry-save
  logic [54:0] total_sum_5;
  logic [54:0] total_carry_5;
  logic saturated_5;
  logic negative_5;

  attn_multiply_stage #(
    .A_WIDTH(29),
    .B_WIDTH(20),
    .WIDTH(55),
    .A_SIGNED(1'b1),
    .ADDENDS(1)
  ) u_slope_product (
    .clk(clk),
    .in_a(slope_4),
    .in_b(offset_4),
    .in_addends(55'(c0_4) <<< 20),
    .out_sum(total_sum_5),
    .out_carry(total_carry_5)
  );

  always_ff @(posedge clk) begin
    saturated_5 <= saturated_4;
    negative_5 <= negative_4;
  end

  // Stage 6: c0 + m2, clamped to [0, 2^31 - 1]
  logic [54:0] total;
  logic signed [34:0] value;

  assign total = total_sum_5 + total_carry_5;
  assign value = total[54:20];

  always_ff @(posedge clk) begin
    if (saturated_5 || (!value[34] && value[33:31] != 3'd0)) begin
      out_magnitude <= T_MAX;
    end else if (value[34]) begin
      out_magnitude <= '0;
    end else begin
      out_magnitude <= value[30:0];
    end
    out_negative <= negative_5;
  end

endmodule
