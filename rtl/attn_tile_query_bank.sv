// Tile query bank

module attn_tile_query_bank
  import attn_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic write,
  input  logic write_parity,
  input  logic [1:0] write_row,
  input  logic [LANE_WIDTH-1:0] write_data,
  input  logic [2*ROWS-1:0] read_select,
  output logic [LANE_WIDTH-1:0] read_data
);

  localparam int ENTRIES = 2 * ROWS;

  logic [LANE_WIDTH-1:0] entries [ENTRIES];

  // Hold each row behind its own clock gate
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic enable;
    logic gated_clk;
    logic [LANE_WIDTH-1:0] entry;

    assign enable = write && {write_parity, write_row} == 3'(e);

    attn_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= write_data;
    end

    assign entries[e] = entry;
  end

  // Select the row of the key in flight with a one-hot select
  always_comb begin
    read_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_data = read_data | (entries[e] & {LANE_WIDTH{read_select[e]}});
    end
  end

endmodule
