// Bench of the configuration engine and handshake
`timescale 1ns/1ps
module attn_config_engine_tb;
  import attn_pkg::*;
  import attn_center_pkg::*;

  localparam int T_CFG = 64;
  localparam longint LOG2E = 1512775;

  real clk_half = 0.4705;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic config_request;
  logic [15:0] config_cap;
  logic [24:0] config_inv_cap;
  logic [23:0] config_cap_log2e;
  logic config_acknowledge;
  logic [3:0] status_errors;
  logic [15:0] status_groups;
  logic cfg_ready;
  logic [15:0] cfg_cap;
  logic [24:0] cfg_inv_cap;
  logic [23:0] cfg_cap_log2e;

  attn_ring_node u_node (
    .ring_clk, .ring_rst_n, .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .config_request, .config_cap, .config_inv_cap, .config_cap_log2e, .config_acknowledge,
    .status_errors, .status_groups, .core_ready(1'b1)
  );

  attn_config_receiver u_config (
    .clk, .rst_n, .config_request, .config_cap, .config_inv_cap, .config_cap_log2e,
    .config_acknowledge, .errors(4'd0), .groups(16'd0), .status_errors, .status_groups,
    .cfg_ready, .cfg_cap, .cfg_inv_cap, .cfg_cap_log2e
  );

  always #(clk_half) clk = !clk;
  initial begin
    #1.234;
    forever #5.0 ring_clk = !ring_clk;
  end

  int failures = 0;
  longint ring_cycle = 0;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Check that every core copy is a consistent triple
  function automatic logic [24:0] inverse(input logic [15:0] cap);
    return 25'((64'd1 << 36) / 64'(cap));
  endfunction

  function automatic logic [23:0] scaled(input logic [15:0] cap);
    return 24'((64'(cap) * LOG2E) >> 12);
  endfunction

  int copies = 0;
  always @(posedge clk) begin
    if (rst_n && u_config.capture) begin
      copies <= copies + 1;
      if (config_inv_cap !== inverse(config_cap) || config_cap_log2e !== scaled(config_cap)) begin
        failures++;
        if (failures < 10)
          $display("config_engine: FAIL copy of cap %h has inv_cap %h (want %h) and cap_log2e %h (want %h)",
                   config_cap, config_inv_cap, inverse(config_cap), config_cap_log2e, scaled(config_cap));
      end
    end
  end

  // Hold every write to its deadline
  // Once a write is T_cfg ring cycles old, the core copy must hold its value
  // or the value of a later write.
  longint write_cycles [$];
  logic [15:0] write_values [$];
  int late = 0;
  always @(posedge ring_clk) begin
    int due = -1;
    logic found = 1'b0;
    for (int index = 0; index < write_cycles.size(); index++)
      if (write_cycles[index] + T_CFG < ring_cycle) due = index;
    if (due >= 0) begin
      for (int index = due; index < write_values.size(); index++)
        if (cfg_cap == write_values[index]) found = 1'b1;
      if (!found) begin
        failures++;
        late++;
        if (late < 10)
          $display("config_engine: FAIL cap %h written at ring cycle %0d is not in the core copy (%h) at cycle %0d",
                   write_values[due], write_cycles[due], cfg_cap, ring_cycle);
      end
      for (int index = 0; index < due; index++) begin
        void'(write_cycles.pop_front());
        void'(write_values.pop_front());
      end
    end
  end

  // Write CAP at the next ring edge
  task automatic write_cap(input logic [15:0] value);
    @(negedge ring_clk);
    write_cycles.push_back(ring_cycle);
    write_values.push_back(value);
    ring_in_valid = 1'b1;
    ring_in_data = {FRAME_WRITE, 6'd0, ADDRESS_CAP, 16'd0, value};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // Wait until the core copy holds one of the values written since a cycle
  longint written_at [int];
  task automatic expect_arrival(input int first, input int last, input longint since, input string what);
    longint limit = since + T_CFG;
    logic arrived = 1'b0;
    while (ring_cycle <= limit && !arrived) begin
      @(posedge ring_clk);
      for (int index = first; index <= last; index++)
        if (cfg_cap == 16'(written_at[index])) arrived = 1'b1;
    end
    if (!arrived) begin
      failures++;
      $display("config_engine: FAIL %s did not reach the core copy within %0d ring cycles (copy %h)",
               what, T_CFG, cfg_cap);
    end
  endtask

  int worst = 0;
  task automatic burst(input int count, input int spacing, input logic [15:0] base);
    longint first_response;
    longint arrived_at;
    for (int index = 0; index < count; index++) begin
      written_at[index] = base + 16'(index * 97);
      write_cap(16'(written_at[index]));
      if (index == 0) first_response = ring_cycle;
      repeat (spacing - 2) @(negedge ring_clk);
    end
    // the last write must arrive within T_cfg of its own response
    arrived_at = ring_cycle;
    expect_arrival(count - 1, count - 1, ring_cycle - 1, $sformatf("burst of %0d writes %0d apart", count, spacing));
    if (int'(ring_cycle - arrived_at + 1) > worst) worst = int'(ring_cycle - arrived_at + 1);
  endtask

  initial begin
    int seed;
    string clock;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("clk=%s", clock) && clock == "slow") clk_half = 5.0;
    void'($urandom(seed));
    $display("config_engine: clk half period %0.4f ns, seed %0d", clk_half, seed);
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge ring_clk);
    if (cfg_cap !== CAP_RESET) begin
      failures++;
      $display("config_engine: FAIL reset cap %h did not arrive", cfg_cap);
    end

    // Sweep every legal CAP, one write a run apart
    $display("config_engine: every legal cap, writes 16 ring cycles apart");
    for (int value = CAP_MIN; value <= CAP_MAX; value++) begin
      write_cap(16'(value));
      repeat (14) @(negedge ring_clk);
    end
    repeat (T_CFG) @(posedge ring_clk);
    if (cfg_cap !== CAP_MAX) begin
      failures++;
      $display("config_engine: FAIL last cap %h did not arrive", cfg_cap);
    end

    // Write in bursts at every spacing, then at random spacings
    $display("config_engine: bursts of writes 2 to 40 ring cycles apart");
    for (int spacing = 2; spacing <= 40; spacing++) begin
      burst(8, spacing, 16'h2000 + 16'(spacing * 211));
      repeat (5 + $urandom_range(0, 20)) @(negedge ring_clk);
    end
    $display("config_engine: random bursts");
    for (int trial = 0; trial < 400; trial++) begin
      burst($urandom_range(1, 12), $urandom_range(2, 30), 16'h1000 + 16'($urandom_range(0, 16'h8000)));
      repeat ($urandom_range(0, 40)) @(negedge ring_clk);
    end

    $display("config_engine: %0d core copies checked, last write reached the core copy in %0d ring cycles at most",
             copies, worst);
    if (failures == 0) $display("config_engine: PASS");
    else $display("config_engine: FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("config_engine: FAIL watchdog");
    $finish;
  end
endmodule
