// Accumulator store

module attn_accumulator_store
  import attn_pkg::*;
(
  input  logic clk,
  input  logic rd_en,
  input  logic [ACC_ADDR_WIDTH-1:0] rd_addr,
  input  logic wr_en,
  input  logic [ACC_ADDR_WIDTH-1:0] wr_addr,
  input  logic [ACC_WIDTH-1:0] wr_west,
  input  logic [ACC_WIDTH-1:0] wr_east,
  output logic [ACC_WIDTH-1:0] rd_west,
  output logic [ACC_WIDTH-1:0] rd_east
);

  // verilator lint_off UNUSEDSIGNAL
  logic [ACC_WORD_WIDTH-1:0] word_west;
  logic [ACC_WORD_WIDTH-1:0] word_east;
  // verilator lint_on UNUSEDSIGNAL

  // Bank 0 holds the west words, bank 1 the east words, at the same address
  attn_sram_128x64 u_acc_west (
    .clk(clk),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(ACC_WORD_WIDTH'(wr_west)),
    .rd_data(word_west)
  );

  attn_sram_128x64 u_acc_east (
    .clk(clk),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(ACC_WORD_WIDTH'(wr_east)),
    .rd_data(word_east)
  );

  assign rd_west = word_west[ACC_WIDTH-1:0];
  assign rd_east = word_east[ACC_WIDTH-1:0];

endmodule
