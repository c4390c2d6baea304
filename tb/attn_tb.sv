// Millrace-ATTN top-level testbench
`timescale 1ns/1ps

module attn_tb;
  import attn_tb_pkg::*;

  localparam longint STALL_LIMIT = 6000;
  localparam longint CLOSING_LIMIT = 3000;
  localparam int LONG_CORE_RESET = 480;
  localparam int LONG_RING_RESET = 40;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam real RING_PHASE = 3.217;

  real          period_ns = 0.941;
  logic         clk = 0;
  logic         ring_clk = 0;
  longint       cycle = 0;

  // Design ports
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic         in_valid;
  logic [1:0]   in_kind;
  logic         in_last;
  logic [255:0] in_data;
  logic [15:0]  in_scale;
  logic         in_credit;
  logic         out_valid;
  logic         out_last;
  logic [127:0] out_data;
  logic         out_ready;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  // Testbench state shared by the agents
  int           core_requests = 0;
  int           core_reset_length = CORE_RESET_CYCLES;
  int           ring_requests = 0;
  int           ring_reset_length = RING_RESET_CYCLES;
  logic         reset_busy = 0;
  logic         plan_done = 0;
  logic         final_request = 0;
  int           config_attempt;
  int           ring_resets_done;
  logic         final_done;
  int           attempt;
  real          release_ns;
  int           stream_lines;
  int           beats_sent;
  int           credits_in_hand;
  logic         credits_seen;
  logic         stream_done;
  int           early_sure;
  int           early_maybe;
  int           overrun_sent;
  int           kind_errors_sent;
  int           last_errors_sent;
  longint       activity;
  int           chunk_cycles;
  int           boundary_cycles;
  real          steady_from_ns;
  real          steady_to_ns;
  int           expected_beats;
  int           beats_done;
  int           groups_done;
  logic         all_done;
  longint       transfers;
  logic         last_held;
  int           inject_count;
  longint       inject_cycle;
  int           inject_flag;
  int           probe_count;
  int           probe_groups;
  int           probe_flag;
  int           ring_edges_up = 0;
  bit           copy_blocked = 0;
  int           held_group;
  real          held_until_ns;
  bit           credit_awaited = 0;
  real          credit_deadline_ns = 0.0;

  string        test_name = "";
  string        case_name = "";
  string        sender_mode = "fast";
  string        backpressure = "none";
  string        reset_mode = "none";
  int           seed = 1;
  int           reset_events = 1;
  bit           overrun_wanted = 0;
  int unsigned  random_state = 1;

  longint       last_activity = -1;
  longint       stall_cycles = 0;
  longint       cycle_limit = 0;
  longint       closing_cycles = 0;

  function automatic int unsigned draw(int unsigned range);
    random_state = shuffle(random_state);
    return random_state % range;
  endfunction

  attn_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_last        (in_last),
    .in_data        (in_data),
    .in_scale       (in_scale),
    .in_credit      (in_credit),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  attn_tb_sender u_sender (
    .clk              (clk),
    .cycle            (cycle),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_kind          (in_kind),
    .in_last          (in_last),
    .in_data          (in_data),
    .in_scale         (in_scale),
    .in_credit        (in_credit),
    .last_held        (last_held),
    .config_attempt   (config_attempt),
    .reset_requests   (core_requests),
    .reset_length     (core_reset_length),
    .held_group       (held_group),
    .held_until_ns    (held_until_ns),
    .attempt          (attempt),
    .release_ns       (release_ns),
    .stream_lines     (stream_lines),
    .beats_sent       (beats_sent),
    .credits_in_hand  (credits_in_hand),
    .credits_seen     (credits_seen),
    .stream_done      (stream_done),
    .early_sure       (early_sure),
    .early_maybe      (early_maybe),
    .overrun_sent     (overrun_sent),
    .kind_errors_sent (kind_errors_sent),
    .last_errors_sent (last_errors_sent),
    .activity         (activity),
    .chunk_cycles     (chunk_cycles),
    .boundary_cycles  (boundary_cycles),
    .steady_from_ns   (steady_from_ns),
    .steady_to_ns     (steady_to_ns),
    .inject_count     (inject_count),
    .inject_cycle     (inject_cycle),
    .inject_flag      (inject_flag)
  );

  attn_tb_receiver u_receiver (
    .clk            (clk),
    .cycle          (cycle),
    .rst_n          (rst_n),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .stream_done    (stream_done),
    .inject_count   (inject_count),
    .inject_cycle   (inject_cycle),
    .inject_flag    (inject_flag),
    .held_group     (held_group),
    .last_held      (last_held),
    .probe_count    (probe_count),
    .probe_groups   (probe_groups),
    .probe_flag     (probe_flag),
    .expected_beats (expected_beats),
    .beats_done     (beats_done),
    .groups_done    (groups_done),
    .all_done       (all_done),
    .transfers      (transfers)
  );

  attn_tb_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .rst_n            (rst_n),
    .reset_requests   (ring_requests),
    .reset_length     (ring_reset_length),
    .reset_busy       (reset_busy),
    .attempt          (attempt),
    .release_ns       (release_ns),
    .groups_done      (groups_done),
    .credits_seen     (credits_seen),
    .early_sure       (early_sure),
    .early_maybe      (early_maybe),
    .overrun_sent     (overrun_sent),
    .kind_errors_sent (kind_errors_sent),
    .last_errors_sent (last_errors_sent),
    .final_request    (final_request),
    .probe_count      (probe_count),
    .probe_groups     (probe_groups),
    .probe_flag       (probe_flag),
    .config_attempt   (config_attempt),
    .resets_done      (ring_resets_done),
    .final_done       (final_done),
    .held_group       (held_group),
    .held_until_ns    (held_until_ns)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_HALF_PERIOD);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Read the run's options
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case_name = option("case");
    if (case_name == "") fail($sformatf("no +case given and no run named '%s'", test_name));
    sender_mode = option("sender");
    backpressure = option("backpressure");
    reset_mode = option("reset");
    seed = option("seed").atoi();
    reset_events = option("resets").atoi();
    overrun_wanted = option("overrun") == "1";
    random_state = shuffle(32'h5EED_0004 ^ seed);
    if (reset_mode != "none" && reset_mode != "core" && reset_mode != "ring" && reset_mode != "both")
      fail($sformatf("unknown +reset=%s", reset_mode));
    if (reset_mode == "none") reset_events = 0;
    $display("attn_tb: run %s, case %s, sender %s, backpressure %s, reset %s x%0d, seed %0d, clk %0.3f ns", test_name,
             case_name, sender_mode, backpressure, reset_mode, reset_events, seed, period_ns);
    if (overrun_wanted) $display("attn_tb: beats without a credit will be sent");
  end

  // Place the resets in mid-traffic
  initial begin
    int trigger;

    @(negedge clk);
    wait (config_attempt == 0);
    for (int event_index = 0; event_index < reset_events; event_index++) begin
      if (reset_mode == "ring") trigger = stream_lines * (10 + 80 * (event_index + 1) / (reset_events + 1)) / 100;
      else trigger = stream_lines * int'(15 + draw(71)) / 100;
      while (beats_sent < trigger) @(negedge clk);
      repeat (draw(64)) @(negedge clk);

      reset_busy = 1;
      case (reset_mode)
        "core": begin
          // Hold the second core reset long enough to read STATUS during it
          core_reset_length = (event_index == 1) ? LONG_CORE_RESET : CORE_RESET_CYCLES;
          core_requests++;
        end
        "ring": begin
          ring_requests++;
        end
        default: begin
          if (event_index == 0) begin
            // Hold the ring in reset across a whole core reset, so that no copy can arrive
            ring_reset_length = LONG_RING_RESET;
            ring_requests++;
            repeat (20 + draw(40)) @(negedge clk);
            core_requests++;
          end else if (draw(2) == 0) begin
            ring_reset_length = RING_RESET_CYCLES;
            ring_requests++;
            repeat (draw(90)) @(negedge clk);
            core_requests++;
          end else begin
            ring_reset_length = RING_RESET_CYCLES;
            core_requests++;
            repeat (draw(16)) @(negedge clk);
            ring_requests++;
          end
        end
      endcase
      $display("attn_tb: reset %0d of %0d (%s) placed after %0d of %0d beats", event_index + 1, reset_events,
               reset_mode, beats_sent, stream_lines);

      // Wait for both domains to leave reset
      while (ring_resets_done != ring_requests || !ring_rst_n || attempt != core_requests || !rst_n) @(negedge clk);
      reset_busy = 0;
    end
    plan_done = 1;
  end

  // Count ring_clk edges since the ring node left its reset, which its synchroniser holds for two edges
  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_edges_up <= 0;
    else if (ring_edges_up < 2) ring_edges_up <= ring_edges_up + 1;
  end

  // Fail on a credit after a core reset that ended with the ring node in reset, until the node is back
  always @(negedge clk) begin
    if (!rst_n) copy_blocked = !ring_rst_n || ring_edges_up < 2;
    else if (ring_rst_n && ring_edges_up >= 2) copy_blocked = 0;
    if (rst_n && in_credit && copy_blocked)
      fail("in_credit pulsed after a core reset that ended while the ring was in reset, before the ring left it");
  end

  // Fail when the first credits after a core reset take more than two T_cfg after the later of the two resets ends
  always @(negedge clk) begin
    if (!rst_n) credit_awaited = 1;
    if (rst_n && in_credit) credit_awaited = 0;
    if (!rst_n || !ring_rst_n) credit_deadline_ns = $realtime + 2 * CONFIG_DELAY * 2.0 * RING_HALF_PERIOD;
    if (rst_n && credit_awaited && $realtime > credit_deadline_ns)
      fail($sformatf("no in_credit within %0d ring cycles after rst_n rose, or after ring_rst_n rose where later",
                     2 * CONFIG_DELAY));
  end

  // Watch for a stalled run
  always @(negedge clk) begin
    if (cycle_limit == 0) cycle_limit = 200000 + longint'(stream_lines * 8 * (reset_events + 1));
    if (activity + transfers != last_activity) begin
      last_activity = activity + transfers;
      stall_cycles = 0;
    end else begin
      stall_cycles++;
    end
    if (stall_cycles > STALL_LIMIT && !final_request)
      fail($sformatf("no progress for %0d cycles, %0d of %0d beats sent, %0d credits in hand, %0d of %0d beats taken",
                     STALL_LIMIT, beats_sent, stream_lines, credits_in_hand, beats_done, expected_beats));
    if (cycle > cycle_limit) fail($sformatf("run exceeded %0d cycles", cycle_limit));
    if (final_request) closing_cycles++;
    if (closing_cycles > CLOSING_LIMIT)
      fail($sformatf("closing register checks took more than %0d cycles", CLOSING_LIMIT));
  end

  // Close the run
  initial begin
    bit measured;

    wait (plan_done);
    while (!(all_done && stream_done && config_attempt == attempt && rst_n)) @(negedge clk);
    $display("attn_tb: all %0d output beats matched at cycle %0d, closing checks", expected_beats, cycle);
    final_request = 1;
    wait (final_done);
    @(negedge clk);

    if (credits_in_hand != 2)
      fail($sformatf("%0d credits in hand once the engine is idle, expected both buffers back", credits_in_hand));
    if (overrun_wanted && overrun_sent == 0) fail("the sender found no cycle without a credit for its overrun beats");

    measured = sender_mode == "fast" && backpressure == "none" && reset_mode == "none" && !overrun_wanted &&
               option("probe") != "1";
    if (measured && chunk_cycles > 0) begin
      $display("FIGURE chunk_cycles %0d", chunk_cycles);
      $display("FIGURE steady_from_ns %0d", int'(steady_from_ns));
      $display("FIGURE steady_to_ns %0d", int'(steady_to_ns));
      if (chunk_cycles > CHUNK_BEATS)
        fail($sformatf("a steady chunk takes %0d cycles, more than %0d", chunk_cycles, CHUNK_BEATS));
    end
    if (measured && boundary_cycles > 0) begin
      $display("FIGURE boundary_cycles %0d", boundary_cycles);
      if (boundary_cycles > CHUNK_BEATS + QUERY_BEATS)
        fail($sformatf("the two chunks around a group boundary take %0d cycles, more than %0d",
                       boundary_cycles + CHUNK_BEATS, 2 * CHUNK_BEATS + QUERY_BEATS));
    end
    if (measured && case_name == "workload" && chunk_cycles <= 0)
      fail("the workload run measured no steady chunk");

    $display("attn_tb: %0d groups, %0d cycles", groups_done, cycle);
    if (failed) fail("a check failed in this time step");
    $display("BENCH PASS");
    $finish;
  end

endmodule
