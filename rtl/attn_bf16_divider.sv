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

  localparam int DIGIT_STEPS = 5;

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

  // Stage 1: magnitude of the accumulator, shift of the denominator
  logic [53:0] magnitude_1;
  logic [46:0] den_1;
  logic [5:0] den_shift_1;
  logic negative_1;
  logic zero_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= (in_acc ^ {54{in_acc[53]}}) + 54'(in_acc[53]);
    den_1 <= in_den;
    den_shift_1 <= leading_zeros({in_den, 7'd0});
    negative_1 <= in_acc[53];
    zero_1 <= (in_acc == '0) || (in_den == '0);
  end

  // Stage 2: normalised denominator, shift of the magnitude
  logic [53:0] magnitude_2;
  logic [5:0] magnitude_shift_2;
  logic [46:0] divisor_2;
  logic [5:0] den_shift_2;
  logic negative_2;
  logic zero_2;

  always_ff @(posedge clk) begin
    magnitude_2 <= magnitude_1;
    magnitude_shift_2 <= leading_zeros(magnitude_1);
    divisor_2 <= den_1 << den_shift_1;
    den_shift_2 <= den_shift_1;
    negative_2 <= negative_1;
    zero_2 <= zero_1;
  end

  // Stage 3: normalised dividend, three times the divisor, exponent
  // With N in [2^53, 2^54) and D in [2^46, 2^47), the digits give
  // floor(4 * N / D) in [2^8, 2^10). The result's exponent is
  // den_shift - magnitude_shift + 7 when the top digit bit is set, one less if not.
  logic [53:0] dividend_3;
  logic [46:0] divisor_3;
  logic [48:0] divisor_triple_3;
  sign_t sign_3;

  always_ff @(posedge clk) begin
    dividend_3 <= magnitude_2 << magnitude_shift_2;
    divisor_3 <= divisor_2;
    divisor_triple_3 <= 49'(divisor_2) + 49'({divisor_2, 1'b0});
    sign_3.negative <= negative_2;
    sign_3.zero <= zero_2;
    sign_3.exponent <= 9'(den_shift_2) - 9'(magnitude_shift_2) + 9'sd7;
  end

  // Stages 4 to 8: one radix-4 quotient digit each
  // Each digit tries one, two and three divisors against the remainder
  // shifted by two bits, and keeps the largest that fits.
  logic [DIGIT_STEPS-1:0][48:0] remainder;
  logic [DIGIT_STEPS-1:0][9:0] quotient;
  sign_t [DIGIT_STEPS-1:0] sign;
  logic [DIGIT_STEPS-1:0][7:0] pending;
  logic [DIGIT_STEPS-1:0][46:0] divisor;
  logic [DIGIT_STEPS-1:0][48:0] divisor_triple;

  always_ff @(posedge clk) begin
    for (int step = 0; step < DIGIT_STEPS; step++) begin
      logic [48:0] remainder_in;
      logic [9:0] quotient_in;
      logic [7:0] pending_in;
      logic [46:0] divisor_in;
      logic [48:0] triple_in;
      logic [49:0] partial;
      logic [49:0] minus_one;
      logic [49:0] minus_two;
      logic [49:0] minus_three;
      remainder_in = (step == 0) ? 49'(dividend_3[53:8]) : remainder[step-1];
      quotient_in = (step == 0) ? 10'd0 : quotient[step-1];
      pending_in = (step == 0) ? dividend_3[7:0] : pending[step-1];
      divisor_in = (step == 0) ? divisor_3 : divisor[step-1];
      triple_in = (step == 0) ? divisor_triple_3 : divisor_triple[step-1];
      partial = {remainder_in[47:0], pending_in[7:6]};
      minus_one = partial - 50'(divisor_in);
      minus_two = partial - 50'({divisor_in, 1'b0});
      minus_three = partial - 50'(triple_in);
      if (!minus_three[49]) begin
        remainder[step] <= minus_three[48:0];
        quotient[step] <= {quotient_in[7:0], 2'd3};
      end else if (!minus_two[49]) begin
        remainder[step] <= minus_two[48:0];
        quotient[step] <= {quotient_in[7:0], 2'd2};
      end else if (!minus_one[49]) begin
        remainder[step] <= minus_one[48:0];
        quotient[step] <= {quotient_in[7:0], 2'd1};
      end else begin
        remainder[step] <= partial[48:0];
        quotient[step] <= {quotient_in[7:0], 2'd0};
      end
      sign[step] <= (step == 0) ? sign_3 : sign[step-1];
      pending[step] <= {pending_in[5:0], 2'd0};
      divisor[step] <= divisor_in;
      divisor_triple[step] <= triple_in;
    end
  end

  // Stage 9: round to nearest even and pack
  logic [9:0] digits;
  logic [7:0] significand;
  logic round_bit;
  logic sticky;
  logic [8:0] rounded;
  logic signed [8:0] exponent;
  logic [8:0] biased;

  assign digits = quotient[DIGIT_STEPS-1];
  assign significand = digits[9] ? digits[9:2] : digits[8:1];
  assign round_bit = digits[9] ? digits[1] : digits[0];
  assign sticky = (remainder[DIGIT_STEPS-1] != '0) || (digits[9] && digits[0]);
  assign rounded = 9'(significand) + 9'(round_bit && (sticky || significand[0]));
  assign exponent = sign[DIGIT_STEPS-1].exponent + (digits[9] ? 9'sd0 : -9'sd1) + (rounded[8] ? 9'sd1 : 9'sd0);
  assign biased = 9'(exponent + 9'sd127);

  always_ff @(posedge clk) begin
    if (sign[DIGIT_STEPS-1].zero) begin
      out_q <= '0;
    end else begin
      out_q <= {sign[DIGIT_STEPS-1].negative, biased[7:0], rounded[8] ? 7'd0 : rounded[6:0]};
    end
  end

  assign out_valid = valid_pipe[DIV_LATENCY-1];
  assign out_tag = tag_pipe[DIV_LATENCY-1];

endmodule
