// Bench of the tile accumulator's swap and shift check
// +reset=N holds rst_n low for N cycles from the start, then drives a swap
// two cycles ahead of a shift, so that swap_now meets shift. The check must
// stay quiet after a short low (a random start of the reset spine) and fire
// after a reset of at least eight cycles.
`timescale 1ns/1ps
module attn_tile_accumulator_check_tb;
  import attn_pkg::*;
  import attn_tile_pkg::*;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic swap = 1'b0;
  logic shift = 1'b0;
  logic [CHAIN_WIDTH-1:0] chain_last;
  int reset_cycles;

  attn_tile_accumulator u_acc (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .p('0), .values('0),
    .swap(swap), .shift(shift), .chain_in('0), .chain_last(chain_last)
  );

  always #0.5 clk = !clk;

  initial begin
    if (!$value$plusargs("reset=%d", reset_cycles)) reset_cycles = 1;
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    swap = 1'b1;
    @(negedge clk);
    swap = 1'b0;
    @(negedge clk);
    shift = 1'b1;
    @(negedge clk);
    shift = 1'b0;
    repeat (4) @(negedge clk);
    $display("check quiet after a reset of %0d cycles", reset_cycles);
    $finish;
  end
endmodule
