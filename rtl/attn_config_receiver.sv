// Configuration receiver, core clock domain

module attn_config_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic config_request,
  input  logic [15:0] config_cap,
  input  logic [24:0] config_inv_cap,
  input  logic [23:0] config_cap_log2e,
  output logic config_acknowledge,
  input  logic [3:0] errors,
  input  logic [15:0] groups,
  output logic [3:0] status_errors,
  output logic [15:0] status_groups,
  output logic cfg_ready,
  output logic [15:0] cfg_cap,
  output logic [24:0] cfg_inv_cap,
  output logic [23:0] cfg_cap_log2e
);

  // Synchronise the ring node's request
  logic request;

  attn_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(config_request),
    .sync_out(request)
  );

  // Take the copy and answer with the status, then wait for the request to fall
  // The acknowledge is held high in reset, and the request synchroniser resets
  // high, so the acknowledge stays high after the reset until the request is
  // seen low. A round that the node began before the reset ends without a
  // copy, and the status words never change while the node can take them.
  // Report ready only from the second copy after the reset, since the first
  // can answer a request that the node raised before it saw the reset.
  logic capture;
  logic first_copy_taken;

  assign capture = request && !config_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b1;
      first_copy_taken <= 1'b0;
      cfg_ready <= 1'b0;
    end else if (capture) begin
      config_acknowledge <= 1'b1;
      first_copy_taken <= 1'b1;
      cfg_ready <= first_copy_taken;
    end else if (!request) begin
      config_acknowledge <= 1'b0;
    end
  end

  // Hold the copy and the status words while acknowledged
  always_ff @(posedge clk) begin
    if (capture) begin
      cfg_cap <= config_cap;
      cfg_inv_cap <= config_inv_cap;
      cfg_cap_log2e <= config_cap_log2e;
    end
  end

  // Load the status words only where the acknowledge rises
  // A core reset forces the acknowledge high, and the node may then end its
  // round with the status words, so the first reset edge also loads them,
  // with the core's values from before the reset. Otherwise a reset during
  // the first round after power-up would leave them unknown.
  always_ff @(posedge clk) begin
    if (!config_acknowledge && (request || !rst_n)) begin
      status_errors <= errors;
      status_groups <= groups;
    end
  end

endmodule
