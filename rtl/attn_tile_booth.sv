// Booth product in carry-save form

module attn_tile_booth
  import attn_pkg::*;
  import attn_tile_pkg::*;
(
  input  logic [PROB_WIDTH-1:0] p,
  input  logic [ELEMENT_WIDTH-1:0] value,
  output logic [PRODUCT_WIDTH-1:0] sum,
  output logic [PRODUCT_WIDTH-1:0] carry
);

  localparam int DIGITS = ELEMENT_WIDTH / 2;
  localparam int MAGNITUDE_WIDTH = PROB_WIDTH + 1;

  logic [PRODUCT_WIDTH-1:0] terms [DIGITS+1];
  logic [PRODUCT_WIDTH-1:0] level_sum [DIGITS-1];
  logic [PRODUCT_WIDTH-1:0] level_carry [DIGITS-1];

  // Recode the value into radix-4 digits and form one term a digit. A negative term is the
  // inverted magnitude, and its +1 goes into the last term at the digit's position.
  always_comb begin
    terms[DIGITS] = '0;
    for (int k = 0; k < DIGITS; k++) begin
      logic [2:0] code;
      logic [MAGNITUDE_WIDTH-1:0] magnitude;
      logic negative;

      code = {value[2*k+1], value[2*k], k == 0 ? 1'b0 : value[2*k-1]};
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {1'b0, p};
        3'b011, 3'b100: magnitude = {p, 1'b0};
        default: magnitude = '0;
      endcase
      negative = code[2] && code != 3'b111;

      terms[k] = (PRODUCT_WIDTH'(magnitude) ^ {PRODUCT_WIDTH{negative}}) << (2 * k);
      terms[DIGITS][2*k] = negative;
    end
  end

  // Compress the five terms to two, three to two at each level
  always_comb begin
    level_sum[0] = terms[0] ^ terms[1] ^ terms[2];
    level_carry[0] = ((terms[0] & terms[1]) | (terms[0] & terms[2]) | (terms[1] & terms[2])) << 1;
    for (int l = 1; l < DIGITS - 1; l++) begin
      level_sum[l] = level_sum[l-1] ^ level_carry[l-1] ^ terms[l+2];
      level_carry[l] = ((level_sum[l-1] & level_carry[l-1]) | (level_sum[l-1] & terms[l+2])
                     | (level_carry[l-1] & terms[l+2])) << 1;
    end
  end

  assign sum = level_sum[DIGITS-2];
  assign carry = level_carry[DIGITS-2];

endmodule
