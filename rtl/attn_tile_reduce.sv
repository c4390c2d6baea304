// Carry-save reduction to two terms

module attn_tile_reduce #(
  parameter int TERMS = 3,
  parameter int WIDTH = 8
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Count the terms left after a number of three-to-two levels
  function automatic int terms_after(int levels);
    int count;
    count = TERMS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (terms_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = terms_after(l);
    logic [COUNT-1:0][WIDTH-1:0] level_terms;

    if (l == 0) begin : g_inputs
      assign level_terms = terms;
    end else begin : g_compress
      localparam int GROUPS = terms_after(l - 1) / 3;
      localparam int PASSED = terms_after(l - 1) - 3 * GROUPS;

      // Add each group of three into a sum and a carry term
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[l-1].level_terms[3*g];
        assign b = g_level[l-1].level_terms[3*g+1];
        assign c = g_level[l-1].level_terms[3*g+2];
        assign level_terms[2*g] = a ^ b ^ c;
        assign level_terms[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      // Pass the terms left over
      for (genvar r = 0; r < PASSED; r++) begin : g_pass
        assign level_terms[2*GROUPS+r] = g_level[l-1].level_terms[3*GROUPS+r];
      end
    end
  end

  assign sum = g_level[LEVELS].level_terms[0];
  assign carry = g_level[LEVELS].level_terms[1];

endmodule
