// Partial lane alignment

module attn_lane_align
  import attn_pkg::*;
(
  input  logic clk,
  input  logic [PARTIAL_BUS_WIDTH-1:0] lanes,
  output logic [PARTIAL_BUS_WIDTH-1:0] aligned
);

  // Delay lane i by two cycles for each hop it has fewer than the far lane
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int DELAY = 2 * (LANES - 1 - i);

    if (DELAY == 0) begin : g_direct
      assign aligned[i*PARTIAL_WIDTH +: PARTIAL_WIDTH] = lanes[i*PARTIAL_WIDTH +: PARTIAL_WIDTH];
    end else begin : g_delay
      logic [PARTIAL_WIDTH-1:0] stages [DELAY];

      always_ff @(posedge clk) begin
        stages[0] <= lanes[i*PARTIAL_WIDTH +: PARTIAL_WIDTH];
        for (int d = 1; d < DELAY; d++) begin
          stages[d] <= stages[d-1];
        end
      end

      assign aligned[i*PARTIAL_WIDTH +: PARTIAL_WIDTH] = stages[DELAY-1];
    end
  end

endmodule
