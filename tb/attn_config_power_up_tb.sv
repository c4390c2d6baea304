// Configuration handshake after power-up
`timescale 1ns/1ps

module attn_config_power_up_tb;
  import attn_pkg::*;
  import attn_center_pkg::*;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 1.234;
  localparam real CLOCK_OFFSET = 0.3;
  localparam real POWER_UP_RESET = 100.0;
  localparam real CHECK_FROM = POWER_UP_RESET + 3.0 * RING_PERIOD;
  localparam int STARTS = 81;
  localparam real FIRST_START = 90.0;
  localparam real START_STEP = 1.0;
  localparam int SHORT_RESET_CYCLES = 16;
  localparam real LONG_RESET = 2000.0;
  localparam real SETTLE = 600.0;
  localparam logic [15:0] ERRORS_AT = 16'd8;
  localparam logic [3:0] ERRORS_SET = 4'hA;
  localparam logic [31:0] STATUS_SETTLED = {20'd0, ERRORS_SET, 6'd0, 1'b0, 1'b1};
  localparam int REPORTED_PROBLEMS = 8;

  real clock_period = 0.941;
  bit long_reset = 0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_pin = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic read_groups = 1'b0;

  // Results of every case
  int unknown_reads [STARTS];
  int missing_reads [STARTS];
  bit [STARTS-1:0] round_cut = 0;
  logic [31:0] last_status [STARTS];
  logic [31:0] last_groups [STARTS];
  int problems_reported = 0;
  string length_name;

  function automatic real start_of(int index);
    return FIRST_START + START_STEP * real'(index);
  endfunction

  // Core clock, edges placed from time 0 so that rounding to 1 ps never adds up
  initial begin
    longint edge_count;
    edge_count = 0;
    forever begin
      #(CLOCK_OFFSET + real'(edge_count) * clock_period / 2.0 - $realtime);
      clk = ~clk;
      edge_count++;
    end
  end

  // Ring clock
  initial begin
    #(RING_OFFSET);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  // Read STATUS and GROUPS in turn, one frame every ring cycle
  always @(negedge ring_clk) begin
    ring_in_valid <= 1'b1;
    ring_in_data <= {FRAME_READ, 6'd0, read_groups ? ADDRESS_GROUPS : ADDRESS_STATUS, 32'd0};
    read_groups <= !read_groups;
  end

  // Release the ring reset together with every case's core reset
  initial begin
    #(POWER_UP_RESET);
    ring_rst_pin = 1'b1;
  end

  // One ring node and receiver per case, from unknown flops
  for (genvar c = 0; c < STARTS; c++) begin : cases
    localparam real START = FIRST_START + START_STEP * real'(c);

    logic rst_pin = 1'b0;
    logic core_rst_sync_n;
    logic core_rst_n;
    logic [TILES_PER_SIDE-1:0] west_rst_n;
    logic [TILES_PER_SIDE-1:0] east_rst_n;
    logic reset_done;
    logic ring_rst_sync_n;
    logic ring_out_valid;
    logic [47:0] ring_out_data;
    logic config_request;
    logic [15:0] config_cap;
    logic [24:0] config_inv_cap;
    logic [23:0] config_cap_log2e;
    logic config_acknowledge;
    logic [3:0] errors;
    logic [15:0] groups;
    logic [3:0] status_errors;
    logic [15:0] status_groups;
    logic core_ready;
    logic cfg_ready;
    logic [15:0] cfg_cap;
    logic [24:0] cfg_inv_cap;
    logic [23:0] cfg_cap_log2e;

    // Reset synchronisers and spine, as in the top
    attn_sync #(
      .WIDTH(1),
      .RESET_VALUE(1'b0)
    ) u_core_reset_sync (
      .clk(clk),
      .rst_n(1'b1),
      .async_in(rst_pin),
      .sync_out(core_rst_sync_n)
    );

    attn_reset_pipeline u_reset_spine (
      .clk(clk),
      .rst_n(core_rst_sync_n),
      .core_rst_n(core_rst_n),
      .west_rst_n(west_rst_n),
      .east_rst_n(east_rst_n),
      .reset_done(reset_done)
    );

    attn_sync #(
      .WIDTH(1),
      .RESET_VALUE(1'b0)
    ) u_ring_reset_sync (
      .clk(ring_clk),
      .rst_n(1'b1),
      .async_in(ring_rst_pin),
      .sync_out(ring_rst_sync_n)
    );

    attn_config_receiver u_config (
      .clk(clk),
      .rst_n(core_rst_n),
      .config_request(config_request),
      .config_cap(config_cap),
      .config_inv_cap(config_inv_cap),
      .config_cap_log2e(config_cap_log2e),
      .config_acknowledge(config_acknowledge),
      .errors(errors),
      .groups(groups),
      .status_errors(status_errors),
      .status_groups(status_groups),
      .cfg_ready(cfg_ready),
      .cfg_cap(cfg_cap),
      .cfg_inv_cap(cfg_inv_cap),
      .cfg_cap_log2e(cfg_cap_log2e)
    );

    attn_ring_node u_ring_node (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_sync_n),
      .ring_in_valid(ring_in_valid),
      .ring_in_data(ring_in_data),
      .ring_out_valid(ring_out_valid),
      .ring_out_data(ring_out_data),
      .config_request(config_request),
      .config_cap(config_cap),
      .config_inv_cap(config_inv_cap),
      .config_cap_log2e(config_cap_log2e),
      .config_acknowledge(config_acknowledge),
      .status_errors(status_errors),
      .status_groups(status_groups),
      .core_ready(core_ready)
    );

    // Core flags, group count and ready flag, unknown until the core reset
    // The count steps every cycle so that the status words change under every handshake.
    always @(posedge clk) begin
      if (!core_rst_n) begin
        errors <= '0;
        groups <= '0;
        core_ready <= 1'b0;
      end else begin
        groups <= groups + 16'd1;
        if (groups == ERRORS_AT) errors <= ERRORS_SET;
        if (reset_done && cfg_ready) core_ready <= 1'b1;
      end
    end

    // Apply the core reset at power-up and the second one at this case's start
    initial begin
      #(POWER_UP_RESET);
      rst_pin = 1'b1;
      #(START);
      rst_pin = 1'b0;
      if (!long_reset) begin
        repeat (SHORT_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
      end else begin
        #(LONG_RESET);
      end
      rst_pin = 1'b1;
    end

    // Tell a copy taken by the receiver from an acknowledge forced by its reset
    logic reset_at_edge;
    logic acknowledge_before = 1'b0;
    bit copy_taken = 0;

    always @(posedge clk) reset_at_edge <= core_rst_n;

    always @(negedge clk) begin
      if (acknowledge_before === 1'b0 && config_acknowledge === 1'b1 && reset_at_edge === 1'b1) copy_taken = 1;
      acknowledge_before = config_acknowledge;
    end

    // Mark the case whose first round after power-up ended without a copy
    logic request_before = 1'b0;
    bit first_round_over = 0;

    always @(negedge ring_clk) begin
      if (!first_round_over && request_before === 1'b1 && config_request === 1'b0) begin
        first_round_over = 1;
        round_cut[c] = !copy_taken;
      end
      request_before = config_request;
    end

    // Check every response once both resets have ended
    always @(negedge ring_clk) begin
      if ($realtime > POWER_UP_RESET) begin
        if (ring_out_valid !== 1'b0 && ^{ring_out_valid, ring_out_data} === 1'bx) begin
          unknown_reads[c]++;
          report($sformatf("start %0.1f ns: at %0.3f ns ring_out_valid %b, frame %h", START, $realtime,
                           ring_out_valid, ring_out_data));
        end else if ($realtime > CHECK_FROM && (!ring_out_valid || ring_out_data[47:40] != {FRAME_RESPONSE, 6'd0} ||
                     (ring_out_data[39:32] != ADDRESS_STATUS && ring_out_data[39:32] != ADDRESS_GROUPS))) begin
          missing_reads[c]++;
          report($sformatf("start %0.1f ns: at %0.3f ns no read response, ring_out_valid %b, frame %h", START,
                           $realtime, ring_out_valid, ring_out_data));
        end else if (ring_out_valid && ring_out_data[39:32] == ADDRESS_STATUS) begin
          last_status[c] = ring_out_data[31:0];
        end else if (ring_out_valid) begin
          last_groups[c] = ring_out_data[31:0];
        end
      end
    end
  end

  // Print the first few problems
  function automatic void report(string text);
    if (problems_reported < REPORTED_PROBLEMS)
      $display("config_power_up: FAIL clk %0.3f ns, core reset of %s, %s", clock_period, length_name, text);
    problems_reported++;
  endfunction

  // Count the starts of one kind and give their range
  function automatic string tally(bit [STARTS-1:0] marked);
    int count;
    real first;
    real last;
    count = 0;
    first = 0.0;
    last = 0.0;
    for (int c = 0; c < STARTS; c++) begin
      if (marked[c]) begin
        if (count == 0) first = start_of(c);
        last = start_of(c);
        count++;
      end
    end
    if (count == 0) return "0";
    return $sformatf("%0d (%0.1f to %0.1f ns)", count, first, last);
  endfunction

  // Sum up the sweep
  task automatic judge(output int failures);
    bit [STARTS-1:0] unknown;
    bit [STARTS-1:0] missing;
    bit [STARTS-1:0] unsettled;
    failures = 0;
    for (int c = 0; c < STARTS; c++) begin
      unknown[c] = unknown_reads[c] != 0;
      missing[c] = missing_reads[c] != 0;
      unsettled[c] = !unknown[c] && !missing[c] &&
                     (last_status[c] !== STATUS_SETTLED || last_groups[c][31:16] !== 16'd0 ||
                      last_groups[c][15:0] === 16'd0);
      if (unsettled[c])
        report($sformatf("start %0.1f ns: last STATUS %h, last GROUPS %h", start_of(c), last_status[c], last_groups[c]));
      failures += unknown[c] + missing[c] + unsettled[c];
    end
    $display("config_power_up: %0d starts, first round ended by the reset in %s", STARTS, tally(round_cut));
    $display("config_power_up: unknown reads in %s, missing reads in %s, wrong last values in %s", tally(unknown),
             tally(missing), tally(unsettled));

    // Hold the sweep to the window of the first round
    // The window must lie inside the sweep, or a shifted window could go untested.
    if (tally(round_cut) == "0" || round_cut[0] || round_cut[STARTS - 1]) begin
      $display("config_power_up: FAIL the starts that end the first round by the reset do not lie inside the sweep");
      failures++;
    end
  endtask

  initial begin
    int failures;
    real run_end;
    failures = 0;
    if (!$value$plusargs("clk=%f", clock_period)) clock_period = 0.941;
    long_reset = $test$plusargs("long_reset");
    if (long_reset) length_name = $sformatf("%0.0f ns", LONG_RESET);
    else length_name = $sformatf("%0d clk cycles", SHORT_RESET_CYCLES);
    run_end = POWER_UP_RESET + start_of(STARTS - 1) + (long_reset ? LONG_RESET : SHORT_RESET_CYCLES * clock_period) + SETTLE;
    $display("config_power_up: clk %0.3f ns, ring_clk %0.1f ns, both resets for %0.1f ns at power-up, %s",
             clock_period, RING_PERIOD, POWER_UP_RESET,
             $sformatf("then a core reset of %s at %0.1f to %0.1f ns after them", length_name, FIRST_START,
                       start_of(STARTS - 1)));
    #(run_end);
    judge(failures);
    if (failures == 0) $display("config_power_up: PASS");
    else $display("config_power_up: FAIL, %0d problems", failures);
    $finish;
  end

endmodule
