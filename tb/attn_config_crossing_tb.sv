// Configuration crossing around a core reset
`timescale 1ns/1ps

module attn_config_crossing_tb;
  import attn_pkg::*;
  import attn_center_pkg::*;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 1.234;
  localparam real RESET_AT = 700.0;
  localparam int STARTS = 1201;
  localparam real START_STEP = 0.1;
  localparam int LENGTHS = 5;
  localparam int LENGTH [LENGTHS] = '{16, 20, 24, 28, 32};
  localparam int CLOCKS = 2;
  localparam real CLOCK_PERIOD [CLOCKS] = '{0.941, 10.0};
  localparam logic [3:0] ERRORS_BEFORE = 4'hA;
  localparam logic [15:0] GROUPS_BEFORE = 16'h5A5A;
  localparam real SETTLE_LIMIT = 4000.0;

  real          clock_period = 0.941;
  logic         clk = 0;
  logic         ring_clk = 0;
  logic         restart = 0;

  // Design under test
  logic         rst_pin = 0;
  logic         rst_n = 0;
  logic         ring_rst_pin = 0;
  logic         ring_rst_n = 0;
  logic         ring_in_valid = 0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         config_request;
  logic [15:0]  config_cap;
  logic [24:0]  config_inv_cap;
  logic [23:0]  config_cap_log2e;
  logic         config_acknowledge;
  logic [3:0]   errors = '0;
  logic [15:0]  groups = '0;
  logic [3:0]   status_errors;
  logic [15:0]  status_groups;
  logic         cfg_ready;
  logic [15:0]  cfg_cap;
  logic [24:0]  cfg_inv_cap;
  logic [23:0]  cfg_cap_log2e;

  attn_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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
    .core_ready(cfg_ready)
  );

  attn_config_receiver u_config (
    .clk(clk),
    .rst_n(rst_n),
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

  // Ring clock, rising at RING_OFFSET plus multiples of the period
  initial begin
    #(RING_OFFSET);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  // Core clock, restarted low at a multiple of the ring period for every case
  // Edges are placed from the case's origin, so that rounding to 1 ps never adds up.
  initial begin
    longint edge_count;
    real    origin;
    origin = 0.0;
    edge_count = 0;
    forever begin
      if (restart) begin
        clk = 0;
        origin = RING_PERIOD * real'(longint'($realtime / RING_PERIOD) + 2);
        edge_count = 0;
        #(origin - $realtime);
        restart = 0;
      end
      edge_count++;
      #(origin + real'(edge_count) * clock_period / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  // Take both resets through a flop of their own clock, as the top's synchronisers do
  always @(posedge clk) rst_n <= rst_pin;
  always @(posedge ring_clk) ring_rst_n <= ring_rst_pin;

  // Clear the core's status in reset, as its flag and group registers do
  always @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
      groups <= '0;
    end
  end

  // Expected copy of a cap
  function automatic logic [24:0] inverse_of(logic [15:0] cap);
    return 25'((64'd1 << 36) / 64'(cap));
  endfunction

  function automatic logic [23:0] log2e_of(logic [15:0] cap);
    return 24'((64'(cap) * 64'(LOG2E_Q20)) >> 12);
  endfunction

  // Case state and results
  logic [15:0]  case_cap = CAP_RESET;
  bit           checking = 0;
  real          changes [$];
  real          loads [$];
  real          clock_edge_time = 0.0;
  real          ring_edge_time = 0.0;
  logic [19:0]  words_before = '0;
  logic         request_before = 0;
  logic [19:0]  status_before = '0;
  int           close_loads = 0;
  int           loads_seen = 0;
  int           changes_seen = 0;
  real          nearest_load = 1.0e9;
  int           bad_copies = 0;
  int           bad_status = 0;
  string        first_problem = "";

  // Record the clk edges at which the status words change, seen half a cycle later
  always @(posedge clk) clock_edge_time = $realtime;

  always @(negedge clk) begin
    if (checking && {status_errors, status_groups} != words_before) changes.push_back(clock_edge_time);
    words_before = {status_errors, status_groups};
  end

  // Record the node's loads of STATUS and GROUPS, seen half a ring cycle later
  // A load is the edge at which the request falls, or any edge that changes the node's registers.
  always @(posedge ring_clk) ring_edge_time = $realtime;

  always @(negedge ring_clk) begin
    logic [19:0] status_now;
    status_now = {u_ring_node.core_errors, u_ring_node.core_groups};
    if (checking && ring_rst_n && ((request_before && !config_request) || status_now != status_before))
      loads.push_back(ring_edge_time);
    if (checking && ring_rst_n && status_now != {ERRORS_BEFORE, GROUPS_BEFORE} && status_now != 20'd0) begin
      bad_status++;
      if (first_problem == "")
        first_problem = $sformatf("node's STATUS and GROUPS hold 0x%01h and 0x%04h at %0.3f ns",
                                  status_now[19:16], status_now[15:0], $realtime);
    end
    request_before = config_request;
    status_before = status_now;
  end

  // Time every load of the case against every change of the words
  task automatic judge_loads();
    real gap;
    changes_seen += changes.size();
    foreach (loads[load]) begin
      loads_seen++;
      foreach (changes[change]) begin
        gap = loads[load] - changes[change];
        if (gap >= 0.0 && gap < nearest_load) nearest_load = gap;
        if (gap >= 0.0 && gap < clock_period) begin
          close_loads++;
          if (first_problem == "")
            first_problem = $sformatf("node loaded STATUS and GROUPS at %0.3f ns, %0.3f ns after the words changed",
                                      loads[load], gap);
        end
      end
    end
    loads.delete();
    changes.delete();
  endtask

  // Check the core copy in every cycle in which it is marked ready
  always @(posedge clk) begin
    if (checking && rst_n && cfg_ready &&
        (cfg_cap != case_cap || cfg_inv_cap != inverse_of(case_cap) || cfg_cap_log2e != log2e_of(case_cap))) begin
      bad_copies++;
      if (first_problem == "")
        first_problem = $sformatf("core copy 0x%04h 0x%07h 0x%06h at %0.3f ns, expected 0x%04h 0x%07h 0x%06h",
                                  cfg_cap, cfg_inv_cap, cfg_cap_log2e, $realtime, case_cap, inverse_of(case_cap),
                                  log2e_of(case_cap));
    end
  end

  // Send a CAP write on the ring
  task automatic write_cap(logic [15:0] cap);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {FRAME_WRITE, 6'd0, ADDRESS_CAP, 16'd0, cap};
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  // Run one core reset from a fresh start
  task automatic run_case(real start, int length, int index, output bit settled);
    real  origin;
    real  limit;
    logic request_seen;

    // Hold both resets and restart the core clock
    checking = 0;
    rst_pin = 0;
    ring_rst_pin = 0;
    repeat (2) @(posedge ring_clk);
    restart = 1;
    wait (!restart);
    origin = $realtime;
    case_cap = CAP_MIN + 16'((index * 613) % (int'(CAP_MAX - CAP_MIN) + 1));

    // Bring both domains up with the status words of before the reset
    repeat (2) @(posedge ring_clk);
    ring_rst_pin = 1;
    repeat (4) @(posedge clk);
    rst_pin = 1;
    wait (rst_n);
    @(posedge clk);
    errors = ERRORS_BEFORE;
    groups = GROUPS_BEFORE;
    repeat (3) @(posedge ring_clk);
    write_cap(case_cap);
    #(origin + RESET_AT + start - $realtime);
    if (!cfg_ready || {u_ring_node.core_errors, u_ring_node.core_groups} != {ERRORS_BEFORE, GROUPS_BEFORE} ||
        cfg_cap != case_cap) begin
      settled = 0;
      return;
    end

    // Apply the core reset, low at the receiver for exactly its length in clk cycles
    words_before = {status_errors, status_groups};
    checking = 1;
    rst_pin = 0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_pin = 1;

    // Wait for the second copy and the status of after the reset, then two more rounds
    limit = $realtime + SETTLE_LIMIT;
    while (!(rst_n && cfg_ready && {u_ring_node.core_errors, u_ring_node.core_groups} == 20'd0) &&
           $realtime < limit)
      @(posedge ring_clk);
    settled = $realtime < limit;
    request_seen = config_request;
    for (int rounds = 0; rounds < 2 && $realtime < limit; ) begin
      @(posedge ring_clk);
      #1;
      if (request_seen && !config_request) rounds++;
      request_seen = config_request;
    end
    settled = settled && $realtime < limit;
    @(negedge ring_clk);
    @(negedge clk);
    checking = 0;
    judge_loads();
  endtask

  initial begin
    bit settled;
    int index;
    int failures;
    int lost;
    int close_cases;
    int copy_cases;

    failures = 0;
    index = 0;
    $display("config_crossing: ring_clk %0.1f ns rising at %0.3f ns, %s %0.1f ns after each start plus 0 to %0.1f ns",
             RING_PERIOD, RING_OFFSET, "core reset", RESET_AT, START_STEP * (STARTS - 1));
    for (int clock = 0; clock < CLOCKS; clock++) begin
      clock_period = CLOCK_PERIOD[clock];
      for (int length_index = 0; length_index < LENGTHS; length_index++) begin
        lost = 0;
        loads_seen = 0;
        changes_seen = 0;
        close_cases = 0;
        copy_cases = 0;
        nearest_load = 1.0e9;
        for (int step = 0; step < STARTS; step++) begin
          int loads_before;
          int copies_before;
          loads_before = close_loads;
          copies_before = bad_copies + bad_status;
          run_case(START_STEP * real'(step), LENGTH[length_index], index, settled);
          index++;
          if (!settled) begin
            lost++;
            if (first_problem == "")
              first_problem = $sformatf("clk %0.3f ns, reset of %0d cycles, start %0.1f ns: %s", clock_period,
                                        LENGTH[length_index], START_STEP * real'(step),
                                        "no ready copy or no fresh status in time");
          end
          if (close_loads != loads_before) close_cases++;
          if (bad_copies + bad_status != copies_before) copy_cases++;
        end
        $display("config_crossing: clk %0.3f ns, reset %0d cycles: %0d starts, %0d %s, %s, %s", clock_period,
                 LENGTH[length_index], STARTS, close_cases, "with a load under one clk period after a change",
                 $sformatf("nearest load %0.3f ns after a change", nearest_load),
                 $sformatf("%0d with a wrong copy or status, %0d that did not settle", copy_cases, lost));
        failures += close_cases + copy_cases + lost;
        if (loads_seen < STARTS || changes_seen < STARTS) begin
          failures++;
          $display("config_crossing: only %0d loads and %0d changes of the status words were seen in %0d cases",
                   loads_seen, changes_seen, STARTS);
        end
      end
    end
    if (first_problem != "") $display("config_crossing: first problem: %s", first_problem);
    if (failures == 0) $display("config_crossing: PASS");
    else $display("config_crossing: FAIL, %0d cases", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(50.0e6);
    $display("config_crossing: FAIL, the run did not end within 50 ms of simulated time");
    $finish;
  end

endmodule
