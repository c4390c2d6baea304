// Row denominators

module attn_denominators
  import attn_pkg::*;
(
  input  logic clk,
  input  logic add_valid,
  input  logic add_parity,
  input  logic [1:0] add_row,
  input  logic add_first,
  input  logic [PROB_WIDTH-1:0] add_p,
  input  logic read_parity,
  input  logic [1:0] read_row,
  output logic [DEN_WIDTH-1:0] read_den
);

  logic [DEN_WIDTH-1:0] sums [2][ROWS];

  // Restart a row's sum with the first key of its group
  always_ff @(posedge clk) begin
    if (add_valid) begin
      sums[add_parity][add_row] <= (add_first ? '0 : sums[add_parity][add_row]) + DEN_WIDTH'(add_p);
    end
  end

  assign read_den = sums[read_parity][read_row];

endmodule
