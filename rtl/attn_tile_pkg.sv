// Tile bus formats

package attn_tile_pkg;

  // control bus fields
  localparam int CTL_ROW = 0;
  localparam int CTL_PARITY = 2;
  localparam int CTL_QUERY = 3;
  localparam int CTL_SHIFT = 4;
  localparam int CTL_WIDTH = 5;

  // probability bus fields, one probability a row in flight and the swap marker on top
  localparam int PROB_BUS_WIDTH = attn_pkg::ROWS_IN_FLIGHT * attn_pkg::PROB_WIDTH + 1;
  localparam int PROB_SWAP = PROB_BUS_WIDTH - 1;

  // shadow chain
  localparam int CHAIN_WIDTH = attn_pkg::ACC_WIDTH;
  localparam int TILE_WORDS = attn_pkg::ROWS_IN_FLIGHT * attn_pkg::TILE_DIMS;
  localparam int CHAIN_WORDS = attn_pkg::TILES_PER_SIDE * TILE_WORDS;

  // value products
  localparam int PRODUCT_WIDTH = attn_pkg::PROB_WIDTH + attn_pkg::ELEMENT_WIDTH;

  // tile pipeline depths
  localparam int DOT_STAGES = 3;
  localparam int VALUE_STAGES = 3;

endpackage
