// Probability unit

module attn_prob_unit
  import attn_center_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_mask,
  input  logic in_parity,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [75:0] in_partial_lo,
  input  logic [75:0] in_partial_hi,
  input  logic signed [9:0] in_eq_lo,
  input  logic signed [9:0] in_eq_hi,
  input  logic signed [9:0] in_ek_lo,
  input  logic signed [9:0] in_ek_hi,
  input  logic [1:0][24:0] cfg_inv_cap,
  input  logic [1:0][23:0] cfg_cap_log2e,
  output logic out_valid,
  output logic [31:0] out_p,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int CAP_MULTIPLY_START = SCORE_STAGES;
  localparam int EXP_ARGUMENT_START = CAP_MULTIPLY_START + CAP_MULTIPLY_STAGES + TANH_STAGES;
  localparam int EXP2_START = EXP_ARGUMENT_START + EXP_ARGUMENT_STAGES;

  // Delay the control fields alongside the data
  logic [PROB_LATENCY-1:0] valid_pipe;
  logic [EXP2_START-1:0] mask_pipe;
  logic [EXP_ARGUMENT_START-2:0] parity_pipe;
  logic [PROB_LATENCY-1:0][TAG_WIDTH-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[PROB_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    mask_pipe <= {mask_pipe[EXP2_START-2:0], in_mask};
    parity_pipe <= {parity_pipe[EXP_ARGUMENT_START-3:0], in_parity};
    tag_pipe <= {tag_pipe[PROB_LATENCY-2:0], in_tag};
  end

  // Score
  logic signed [33:0] score;

  attn_score_scale u_score (
    .clk(clk),
    .in_partial_lo(in_partial_lo),
    .in_partial_hi(in_partial_hi),
    .in_eq_lo(in_eq_lo),
    .in_eq_hi(in_eq_hi),
    .in_ek_lo(in_ek_lo),
    .in_ek_hi(in_ek_hi),
    .out_score(score)
  );

  // Select each item's configuration one stage ahead of its use
  logic [24:0] inv_cap;
  logic [23:0] cap_log2e;

  always_ff @(posedge clk) begin
    inv_cap <= cfg_inv_cap[parity_pipe[CAP_MULTIPLY_START-2]];
    cap_log2e <= cfg_cap_log2e[parity_pipe[EXP_ARGUMENT_START-2]];
  end

  // Score over cap
  logic signed [34:0] x;

  attn_cap_multiply u_cap_multiply (
    .clk(clk),
    .in_score(score),
    .in_inv_cap(inv_cap),
    .out_x(x)
  );

  // Tanh
  logic [30:0] tanh_magnitude;
  logic tanh_negative;

  attn_tanh_unit u_tanh (
    .clk(clk),
    .in_x(x),
    .out_magnitude(tanh_magnitude),
    .out_negative(tanh_negative)
  );

  // Exponent argument
  logic signed [29:0] z;

  attn_exp_argument u_exp_argument (
    .clk(clk),
    .in_magnitude(tanh_magnitude),
    .in_negative(tanh_negative),
    .in_cap_log2e(cap_log2e),
    .out_z(z)
  );

  // Exp2 and rounding
  attn_exp2_unit u_exp2 (
    .clk(clk),
    .in_z(z),
    .in_mask(mask_pipe[EXP2_START-1]),
    .out_p(out_p)
  );

  assign out_valid = valid_pipe[PROB_LATENCY-1];
  assign out_tag = tag_pipe[PROB_LATENCY-1];

endmodule
