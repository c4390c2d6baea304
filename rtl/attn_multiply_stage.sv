// Carry-save multiply stage

module attn_multiply_stage #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 32,
  parameter bit A_SIGNED = 1'b1,
  parameter int ADDENDS = 0
) (
  input  logic clk,
  input  logic [A_WIDTH-1:0] in_a,
  input  logic [B_WIDTH-1:0] in_b,
  input  logic [(ADDENDS > 0 ? ADDENDS : 1)-1:0][WIDTH-1:0] in_addends,
  output logic [WIDTH-1:0] out_sum,
  output logic [WIDTH-1:0] out_carry
);

  localparam int ROWS = B_WIDTH + ADDENDS + (A_SIGNED ? 1 : 0);

  // A signed row drops its sign extension: the sign bit enters inverted and
  // one constant row subtracts 2^(A_WIDTH-1) for every row, as in Baugh-Wooley.
  localparam logic [WIDTH-1:0] ROW_SIGNS = ((WIDTH'(1) << B_WIDTH) - WIDTH'(1)) << (A_WIDTH - 1);
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = -ROW_SIGNS;

  // Reduce rows three to two until two are left
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] current;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int count;
    int next_count;
    current = rows;
    next = '0;
    count = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > 2) begin
        next_count = 0;
        for (int group = 0; group < ROWS / 3; group++) begin
          if (3 * group + 2 < count) begin
            next[next_count] = current[3*group] ^ current[3*group+1] ^ current[3*group+2];
            next[next_count+1] = ((current[3*group] & current[3*group+1])
                                | (current[3*group] & current[3*group+2])
                                | (current[3*group+1] & current[3*group+2])) << 1;
            next_count = next_count + 2;
          end
        end
        for (int row = 0; row < 2; row++) begin
          if (count - count % 3 + row < count) begin
            next[next_count] = current[count-count%3+row];
            next_count = next_count + 1;
          end
        end
        current = next;
        count = next_count;
      end
    end
    return {current[1], current[0]};
  endfunction

  // Form the partial product rows
  logic [ROWS-1:0][WIDTH-1:0] rows;

  always_comb begin
    rows = '0;
    for (int row = 0; row < B_WIDTH; row++) begin
      if (A_SIGNED) begin
        rows[row] = WIDTH'({!(in_b[row] & in_a[A_WIDTH-1]), in_a[A_WIDTH-2:0] & {(A_WIDTH-1){in_b[row]}}}) << row;
      end else begin
        rows[row] = WIDTH'(in_a & {A_WIDTH{in_b[row]}}) << row;
      end
    end
    for (int addend = 0; addend < ADDENDS; addend++) begin
      rows[B_WIDTH+addend] = in_addends[addend];
    end
    if (A_SIGNED) begin
      rows[ROWS-1] = SIGN_CORRECTION;
    end
  end

  // Register the carry-save pair
  logic [1:0][WIDTH-1:0] reduced;

  assign reduced = compress(rows);

  always_ff @(posedge clk) begin
    out_sum <= reduced[0];
    out_carry <= reduced[1];
  end

endmodule
