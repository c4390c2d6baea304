// BF16 divider

module attn_bf16_divider
  import attn_center_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic signed [53:0] in_acc,
  input  logic [46:0] in_den,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic out_valid,
  output logic [15:0] out_q,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int QUOTIENT_STEPS = 10;

  typedef struct packed {
    logic negative;
    logic zero;
    logic signed [8:0] exponent;
  } sign_t;

  // Count leading zeros of a 54-bit word
  function automatic logic [5:0] leading_zeros(input logic [53:0] word);
    logic [5:0] count;
    count = 6'd54;
    for (int bit_index = 0; bit_index < 54; bit_index++) begin
      if (word[bit_index]) begin
        count = 6'(53 - bit_index);
      end
    end
    return count;
  endfunction

  // Control and tag
  logic [DIV_LATENCY-1:0] valid_pipe;
  logic [DIV_LATENCY-1:0][TAG_WIDTH-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DIV_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[DIV_LATENCY-2:0], in_tag};
  end

  // Stage 1: magnitude of the accumulator, coarse shift, shift of the denominator
  // The coarse shift is a multiple of 16 taken from the complement before
  // its increment. The increment moves the leading one up by at most one
  // place, so the shift keeps one spare place and leaves at most 16 for stage 2.
  logic [53:0] complement;
  logic [53:0] magnitude;
  logic [1:0] coarse;
  logic [53:0] magnitude_1;
  logic [1:0] coarse_1;
  logic [46:0] den_1;
  logic [5:0] den_shift_1;
  logic negative_1;
  logic zero_1;

  assign complement = in_acc ^ {54{in_acc[53]}};
  assign magnitude = complement + 54'(in_acc[53]);

  always_comb begin
    if (complement[53:5] == '0) begin
      coarse = 2'd3;
    end else if (complement[53:21] == '0) begin
      coarse = 2'd2;
    end else if (complement[53:37] == '0) begin
      coarse = 2'd1;
    end else begin
      coarse = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_1 <= magnitude << {coarse, 4'd0};
    coarse_1 <= coarse;
    den_1 <= in_den;
    den_shift_1 <= leading_zeros({in_den, 7'd0});
    negative_1 <= in_acc[53];
    zero_1 <= (in_acc == '0) || (in_den == '0);
  end

  // Stage 2: normalised dividend and divisor, exponent
  // With N in [2^53, 2^54) and D in [2^46, 2^47), the steps give
  // Q = floor(4 * N / D) in [2^8, 2^10). The result's exponent is
  // den_shift - magnitude_shift + 7 when Q >= 2^9, one less if not.
  // The divisor keeps only the bits below its leading one.
  logic [5:0] fine;
  logic [5:0] magnitude_shift;
  logic [46:0] den_normalised;
  logic [53:0] dividend_2;
  logic [45:0] divisor_2;
  sign_t sign_2;

  assign fine = leading_zeros({magnitude_1[53:37], 37'd0});
  assign magnitude_shift = {coarse_1, 4'd0} + fine;
  assign den_normalised = den_1 << den_shift_1;

  always_ff @(posedge clk) begin
    dividend_2 <= magnitude_1 << fine;
    divisor_2 <= den_normalised[45:0];
    sign_2.negative <= negative_1;
    sign_2.zero <= zero_1;
    sign_2.exponent <= 9'(den_shift_1) - 9'(magnitude_shift) + 9'sd7;
  end

  // Stages 3 to 12: one restoring step each
  // The remainder starts as N / 2^8, below D, and stays below D. Each step
  // shifts in the next bit of 4N and subtracts D where it fits.
  logic [QUOTIENT_STEPS-1:0][46:0] remainder;
  logic [QUOTIENT_STEPS-1:0][9:0] quotient;
  logic [QUOTIENT_STEPS-1:0][9:0] pending;
  logic [QUOTIENT_STEPS-1:0][45:0] divisor;
  sign_t [QUOTIENT_STEPS-1:0] sign;

  always_ff @(posedge clk) begin
    for (int step = 0; step < QUOTIENT_STEPS; step++) begin
      logic [46:0] remainder_in;
      logic [9:0] quotient_in;
      logic [9:0] pending_in;
      logic [45:0] divisor_in;
      logic [47:0] partial;
      logic [48:0] difference;
      remainder_in = (step == 0) ? 47'(dividend_2[53:8]) : remainder[step-1];
      quotient_in = (step == 0) ? 10'd0 : quotient[step-1];
      pending_in = (step == 0) ? {dividend_2[7:0], 2'd0} : pending[step-1];
      divisor_in = (step == 0) ? divisor_2 : divisor[step-1];
      partial = {remainder_in, pending_in[9]};
      difference = 49'(partial) - 49'({1'b1, divisor_in});
      if (!difference[48]) begin
        remainder[step] <= difference[46:0];
        quotient[step] <= {quotient_in[8:0], 1'b1};
      end else begin
        remainder[step] <= partial[46:0];
        quotient[step] <= {quotient_in[8:0], 1'b0};
      end
      pending[step] <= {pending_in[8:0], 1'b0};
      divisor[step] <= divisor_in;
      sign[step] <= (step == 0) ? sign_2 : sign[step-1];
    end
  end

  // Stage 13: round to nearest even and pack
  logic [9:0] digits;
  logic [7:0] significand;
  logic round_bit;
  logic sticky;
  logic [8:0] rounded;
  logic signed [8:0] exponent;
  logic [8:0] biased;

  assign digits = quotient[QUOTIENT_STEPS-1];
  assign significand = digits[9] ? digits[9:2] : digits[8:1];
  assign round_bit = digits[9] ? digits[1] : digits[0];
  assign sticky = (remainder[QUOTIENT_STEPS-1] != '0) || (digits[9] && digits[0]);
  assign rounded = 9'(significand) + 9'(round_bit && (sticky || significand[0]));
  assign exponent = sign[QUOTIENT_STEPS-1].exponent + (digits[9] ? 9'sd0 : -9'sd1) + (rounded[8] ? 9'sd1 : 9'sd0);
  assign biased = 9'(exponent + 9'sd127);

  always_ff @(posedge clk) begin
    if (sign[QUOTIENT_STEPS-1].zero) begin
      out_q <= '0;
    end else begin
      out_q <= {sign[QUOTIENT_STEPS-1].negative, biased[7:0], rounded[8] ? 7'd0 : rounded[6:0]};
    end
  end

  assign out_valid = valid_pipe[DIV_LATENCY-1];
  assign out_tag = tag_pipe[DIV_LATENCY-1];

endmodule
