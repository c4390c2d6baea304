// Millrace-ATTN constants

`ifndef ATTN_ROWS_IN_FLIGHT
`define ATTN_ROWS_IN_FLIGHT 1
`endif

package attn_pkg;

  // sizing
  localparam int ROWS_IN_FLIGHT = `ATTN_ROWS_IN_FLIGHT;
  localparam int TILES_PER_SIDE = 4;
  localparam int LANES = 4;
  localparam int TILE_DIMS = 8;
  localparam int ROWS = 4;
  localparam int KEYS = 64;
  localparam int SCAN_CHAINS = 8;

  // number formats
  localparam int ELEMENT_WIDTH = 8;
  localparam int EXPONENT_WIDTH = 10;
  localparam int PARTIAL_WIDTH = 19;
  localparam int HALF_SUM_WIDTH = 21;
  localparam int SCORE_WIDTH = 34;
  localparam int CAP_WIDTH = 16;
  localparam int INV_CAP_WIDTH = 25;
  localparam int CAP_LOG2E_WIDTH = 24;
  localparam int PROB_WIDTH = 32;
  localparam int ACC_WIDTH = 54;
  localparam int DEN_WIDTH = 47;
  localparam int BF16_WIDTH = 16;

  // lane buses
  localparam int LANE_WIDTH = TILE_DIMS * ELEMENT_WIDTH;
  localparam int SIDE_WIDTH = LANES * LANE_WIDTH;
  localparam int PARTIAL_BUS_WIDTH = LANES * PARTIAL_WIDTH;

  // stream
  localparam int BEAT_WIDTH = 256;
  localparam int SCALE_WIDTH = 16;
  localparam int OUT_WIDTH = 128;
  localparam int RING_WIDTH = 48;
  localparam int QUERY_BEATS = 8;
  localparam int CHUNK_BEATS = 256;
  localparam int KEY_ADDR_WIDTH = 6;
  localparam int SCALE_WORD_WIDTH = 1 + 2 * EXPONENT_WIDTH;
  localparam int ACC_ADDR_WIDTH = 7;
  localparam int ACC_WORD_WIDTH = 64;

  // input timing
  // An in_credit pulse in cycle C lets a beat sent in C+1 reach its macro write in C+4.
  // credit_request lies one cycle ahead of in_credit. A held beat is written in the
  // cycle after key_reads_done or value_reads_done of its buffer.
  localparam int CREDIT_TO_WRITE = 4;
  localparam int SKID_DEPTH = 4;

  // beat kinds
  localparam logic [1:0] KIND_QUERY = 2'd0;
  localparam logic [1:0] KIND_KEY = 2'd1;
  localparam logic [1:0] KIND_MASKED = 2'd2;
  localparam logic [1:0] KIND_VALUE = 2'd3;

  // cap limits and reset value
  localparam logic [15:0] CAP_MIN = 16'h1000;
  localparam logic [15:0] CAP_MAX = 16'hA000;
  localparam logic [15:0] CAP_RESET = 16'h5000;
  localparam logic [23:0] LOG2E_Q20 = 24'd1512775;

  // decoded input beat
  typedef struct packed {
    logic query;
    logic value;
    logic half;
    logic [KEY_ADDR_WIDTH-1:0] index;
    logic buffer;
    logic masked;
    logic chunk_end;
    logic group_first;
    logic group_last;
    logic [EXPONENT_WIDTH-1:0] exponent;
    logic [BEAT_WIDTH-1:0] data;
  } input_beat_t;

endpackage
