// 64x256 SRAM wrapper

module attn_sram_64x256 (
  input  logic clk,
  input  logic rd_en,
  input  logic [5:0] rd_addr,
  input  logic wr_en,
  input  logic [5:0] wr_addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  logic [5:0] address;

  // Merge the two requests onto the single port
  assign address = wr_en ? wr_addr : rd_addr;

  fakeram7_64x256 u_macro (
    .rd_out(rd_data),
    .addr_in(address),
    .we_in(wr_en),
    .wd_in(wr_data),
    .clk(clk),
    .ce_in(rd_en | wr_en)
  );

  // Check for a read and a write in one cycle
  always_ff @(posedge clk) begin
    assert (!(rd_en === 1'b1 && wr_en === 1'b1))
      else $error("attn_sram_64x256: read and write requested in one cycle");
  end

endmodule
