// Register ring driver and checker
`timescale 1ns/1ps

module attn_tb_ring
  import attn_tb_pkg::*;
(
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data,
  input  logic        rst_n,
  input  int          reset_requests,
  input  int          reset_length,
  input  logic        reset_busy,
  input  int          attempt,
  input  real         release_ns,
  input  int          groups_done,
  input  logic        credits_seen,
  input  int          early_sure,
  input  int          early_maybe,
  input  int          overrun_sent,
  input  int          kind_errors_sent,
  input  int          last_errors_sent,
  input  logic        final_request,
  input  int          probe_count,
  input  int          probe_groups,
  input  int          probe_flag,
  output int          config_attempt,
  output int          resets_done,
  output logic        final_done,
  output int          held_group,
  output real         held_until_ns
);

  localparam real RING_PERIOD = 10.0;
  localparam int WINDOW = CONFIG_DELAY + CONFIG_MARGIN;
  localparam int HISTORY = 128;
  localparam int CONFIG_DEPTH = 256;
  localparam int LOST_CYCLES = 2;
  localparam int READ_IN_RESET = 6;
  localparam int FIRST_RESET_CYCLES = 30;
  localparam int PROBE_PAIRS = 40;
  localparam int BURST_SPACING = 20;
  localparam int STORM_SPACING = 10;
  localparam int AGED_READ = 2 * CONFIG_DELAY;
  localparam real NOT_RELEASED = 1.0e30;

  typedef enum int {EXPECT_ANY, EXPECT_IDLE, EXPECT_FRAME} expect_kind_t;

  // Case configuration
  logic [35:0]  config_line [CONFIG_DEPTH];
  int           config_entries = 0;
  int           first_scheduled = 0;
  logic [15:0]  initial_cap = CAP_RESET;
  string        case_name = "";
  string        reset_mode = "none";
  bit           probe_lost = 0;
  bit           storm_wanted = 0;
  int unsigned  random_state = 1;

  // CAP burst in front of the held group
  int           burst_first = -1;
  int           burst_count = 0;
  int           burst_sent = 0;
  int           burst_due = 0;
  bit           burst_started = 0;

  // CAP rewritten every STORM_SPACING cycles, and the aged status read
  bit           storm_armed = 0;
  int           aged_due = -1;
  int           aged_attempt = -1;
  int           aged_bit = 0;
  int           aged_groups = 0;
  int           aged_frame = 0;
  int           aged_read_cycle = 0;

  // Register model
  logic [15:0]  cap = CAP_RESET;
  bit           cap_error = 0;
  real          cap_changed_ns = 0.0;

  // Core state seen from the ring, one entry a ring_clk cycle
  int           low_groups [HISTORY];
  int           high_groups [HISTORY];
  logic [4:0]   low_flags [HISTORY];
  logic [4:0]   high_flags [HISTORY];

  // Pending frames
  logic [47:0]  urgent [$];
  logic [47:0]  scripted [$];
  logic [47:0]  probes [$];

  int           ring_cycle = 0;
  int           reset_left = FIRST_RESET_CYCLES;
  int           reset_age = 0;
  int           lost_left = 0;
  int           core_reset_samples = 0;
  bit           read_in_reset = 0;
  logic [4:0]   held_must = '0;
  logic [4:0]   held_may = '0;
  int           held_low = 0;
  int           held_high = 0;
  int           attempt_seen = -1;
  bit           need_setup = 0;
  bit           setup_sent = 0;
  int           schedule_next = 0;
  bit           script_done = 0;
  int           script_at = 0;
  bit           final_started = 0;
  bit           final_sent = 0;
  real          final_at_ns = 0.0;
  longint       frames_checked = 0;
  int           probes_seen = 0;
  int           probe_attempt = -1;
  int           probe_least = 0;
  int           probe_bit = 0;
  int           groups_read = -1;
  int           groups_read_cycle = -1;
  int           pairs_checked = 0;

  expect_kind_t expect_kind = EXPECT_ANY;
  logic [47:0]  expect_frame = '0;
  logic [47:0]  expect_mask = '0;
  bit           expect_groups = 0;
  int           groups_low = 0;
  int           groups_high = 0;
  logic [47:0]  sent_frame = '0;
  string        idle_reason = "";

  function automatic int unsigned draw(int unsigned range);
    random_state = shuffle(random_state);
    return random_state % range;
  endfunction

  function automatic bit cap_in_range(logic [31:0] value);
    return value[31:16] == 0 && value[15:0] >= CAP_MIN && value[15:0] <= CAP_MAX;
  endfunction

  // Load the cap schedule
  initial begin
    int    seed;
    string path;
    bit    changes_cap;

    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    config_attempt = -1;
    resets_done = 0;
    final_done = 0;
    held_group = -1;
    held_until_ns = NOT_RELEASED;
    for (int index = 0; index < HISTORY; index++) begin
      low_groups[index] = 0;
      high_groups[index] = 0;
      low_flags[index] = '0;
      high_flags[index] = '0;
    end

    case_name = option("case");
    reset_mode = option("reset");
    seed = option("seed").atoi();
    probe_lost = (reset_mode == "ring" || reset_mode == "both");
    storm_wanted = option("storm") == "1";
    random_state = shuffle(32'h5EED_0003 ^ seed);

    for (int index = 0; index < CONFIG_DEPTH; index++) config_line[index] = '0;
    path = $sformatf("tests/cases/%s/config.hex", case_name);
    $readmemh(path, config_line);
    while (config_entries < CONFIG_DEPTH && !config_line[config_entries][35]) config_entries++;
    if (config_entries == CONFIG_DEPTH) fail($sformatf("%s is missing or has no end marker", path));

    // Apply the writes placed before traffic
    changes_cap = 0;
    while (first_scheduled < config_entries && config_line[first_scheduled][31:24] == 8'hFF) begin
      if (cap_in_range({16'h0, config_line[first_scheduled][15:0]})) initial_cap = config_line[first_scheduled][15:0];
      first_scheduled++;
    end
    if (initial_cap != CAP_RESET) changes_cap = 1;
    for (int index = first_scheduled; index < config_entries; index++) begin
      if (config_line[index][31:24] == 8'hFF)
        fail($sformatf("%s has a write before traffic after a scheduled one", path));
      if (cap_in_range({16'h0, config_line[index][15:0]}) && config_line[index][15:0] != CAP_RESET) changes_cap = 1;
    end
    if (reset_mode == "ring" && changes_cap)
      fail("a ring reset alone restores CAP to 0x5000, so +reset=ring needs a case that keeps the reset cap");

    // Find the burst, one run of marked writes after one group, which reaches the group two on
    for (int index = first_scheduled; index < config_entries; index++) begin
      if (!config_line[index][32]) continue;
      if (burst_first < 0) begin
        burst_first = index;
        held_group = int'(config_line[index][31:24]) + 2;
      end else if (index != burst_first + burst_count ||
                   config_line[index][31:24] != config_line[burst_first][31:24]) begin
        fail($sformatf("%s has burst writes that are not in one run after one group", path));
      end
      burst_count++;
    end
    $display("ring: %0d CAP writes from %s, cap 0x%04h at the start", config_entries, path, initial_cap);
    if (burst_count > 0)
      $display("ring: %0d CAP writes %0d ring cycles apart before group %0d, which is held until T_cfg after the first",
               burst_count, BURST_SPACING, held_group);
    if (storm_wanted) $display("ring: CAP rewritten every %0d ring cycles once the cap is in place", STORM_SPACING);
  end

  // Bound the core values that the ring can show, over the configuration delay up to a ring cycle
  task automatic window(int last, output logic [4:0] must_set, output logic [4:0] may_set, output int low,
                        output int high);
    int first;
    first = (last > WINDOW) ? last - WINDOW : 0;
    must_set = '1;
    may_set = '0;
    low = 32'h7FFF_FFFF;
    high = 0;
    for (int moment = first; moment <= last; moment++) begin
      int slot;
      slot = moment % HISTORY;
      must_set &= low_flags[slot];
      may_set |= high_flags[slot];
      if (low_groups[slot] < low) low = low_groups[slot];
      if (high_groups[slot] > high) high = high_groups[slot];
    end
  endtask

  // Record the core state for the configuration delay
  task automatic record();
    int         slot;
    logic [4:0] flags;
    slot = ring_cycle % HISTORY;

    // Keep the values from before a core reset, since no handshake completes during it
    if (rst_n) begin
      flags = {last_errors_sent > 0, kind_errors_sent > 0, overrun_sent > 0, early_sure > 0, credits_seen};
      low_flags[slot] = flags;
      high_flags[slot] = {flags[4:2], early_maybe > 0, 1'b1};

      // Clear the flags in the first sample after a core reset
      // The core restarts them from 0, and the first handshake after the reset can come before the beat that sets
      // one again has passed the input pipeline, when no ring sample fell in between.
      if (core_reset_samples > 0) low_flags[slot][4:1] = '0;
      core_reset_samples = 0;
      read_in_reset = 0;
      low_groups[slot] = groups_done;
      high_groups[slot] = groups_done;
    end else begin
      if (core_reset_samples == 0) window(ring_cycle - 1, held_must, held_may, held_low, held_high);
      core_reset_samples++;
      low_flags[slot] = {held_must[4:1], 1'b0};
      high_flags[slot] = {held_may[4:1], 1'b0};
      low_groups[slot] = held_low;
      high_groups[slot] = held_high;
    end
    if (!ring_rst_n) begin
      low_flags[slot] = '0;
      low_groups[slot] = 0;
    end
  endtask

  // Work out the frame that must leave the node one cycle later
  task automatic expect_response(logic [47:0] frame);
    logic [1:0]  kind;
    logic [5:0]  hops;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    logic [4:0]  must_set;
    logic [4:0]  may_set;
    int          low;
    int          high;

    {kind, hops, address, data} = frame;
    expect_kind = EXPECT_FRAME;
    expect_mask = '1;
    expect_groups = 0;
    sent_frame = frame;
    if (kind == FRAME_RESPONSE || kind == FRAME_OTHER) begin
      expect_frame = frame;
    end else if (hops != 0) begin
      expect_frame = {kind, hops - 6'd1, address, data};
    end else begin
      value = '0;
      mask = '1;
      case (address)
        ADDRESS_ID: value = ID_VALUE;
        ADDRESS_CAP: begin
          if (kind == FRAME_WRITE) begin
            if (cap_in_range(data)) begin
              if (data[15:0] != cap) cap_changed_ns = $realtime + RING_PERIOD;
              cap = data[15:0];
            end else begin
              cap_error = 1;
            end
          end
          value = {16'h0, cap};
        end
        ADDRESS_STATUS: begin
          if (kind == FRAME_WRITE && data[STATUS_CAP_ERROR]) cap_error = 0;
          window(ring_cycle, must_set, may_set, low, high);
          value[STATUS_CAP_ERROR] = cap_error;
          value[STATUS_CORE_READY] = must_set[0];
          mask[STATUS_CORE_READY] = must_set[0] || !may_set[0] || core_reset_samples >= 4;
          for (int flag = 0; flag < 4; flag++) begin
            value[STATUS_EARLY_ERROR + flag] = must_set[flag + 1];
            mask[STATUS_EARLY_ERROR + flag] = must_set[flag + 1] || !may_set[flag + 1];
          end
        end
        ADDRESS_GROUPS: begin
          window(ring_cycle, must_set, may_set, low, high);
          expect_groups = 1;
          groups_low = low;
          groups_high = high;
          mask = 32'hFFFF_0000;
        end
        default: value = '0;
      endcase
      expect_frame = {FRAME_RESPONSE, 6'd0, address, value};
      expect_mask = {16'hFFFF, mask};
    end
  endtask

  // Check that GROUPS and the STATUS read one cycle later come from one handshake
  // Both show the core as of the last handshake, and the status read can only be as new or newer. So once
  // GROUPS counts the group whose out_last was taken just after a beat that set a flag, the flag must show.
  task automatic check_snapshot();
    if (sent_frame[47:46] == FRAME_READ && sent_frame[45:40] == 0 && sent_frame[39:32] == ADDRESS_GROUPS) begin
      groups_read = int'(ring_out_data[15:0]);
      groups_read_cycle = ring_cycle;
    end
    if (sent_frame[47:46] == FRAME_READ && sent_frame[45:40] == 0 && sent_frame[39:32] == ADDRESS_STATUS &&
        groups_read_cycle == ring_cycle - 1 && probe_attempt == attempt && rst_n) begin
      pairs_checked++;
      if (groups_read >= probe_least && !ring_out_data[probe_bit])
        fail($sformatf("GROUPS read %0d, counting the group taken after a beat that set STATUS bit %0d, %s",
                       groups_read, probe_bit, "but STATUS read one ring cycle later shows the bit clear"));
    end
  endtask

  // Check the status that the core sent long after a flag and a group, while CAP is rewritten
  task automatic check_aged();
    if (aged_frame == 1 && !ring_out_data[aged_bit])
      fail($sformatf("STATUS read %0d ring cycles after the out_last taken after a beat that set %s is 0x%08h, %s",
                     aged_read_cycle, aged_bit == STATUS_KIND_ERROR ? "kind_error" : "last_error",
                     ring_out_data[31:0], $sformatf("without bit %0d, while CAP is written every %0d ring cycles",
                                                    aged_bit, STORM_SPACING)));
    if (aged_frame == 2 && int'(ring_out_data[15:0]) < aged_groups)
      fail($sformatf("GROUPS read %0d ring cycles after out_last of group %0d is %0d, %s", aged_read_cycle + 1,
                     aged_groups, ring_out_data[15:0],
                     $sformatf("not counting that group, while CAP is written every %0d ring cycles", STORM_SPACING)));
    if (aged_frame == 2)
      $display("ring: STATUS and GROUPS read %0d ring cycles after out_last show the flag and %0d groups",
               aged_read_cycle, ring_out_data[15:0]);
  endtask

  // Compare the frame that left the node with the one expected
  task automatic check_output();
    case (expect_kind)
      EXPECT_IDLE: begin
        if (ring_out_valid)
          fail($sformatf("ring_out_valid is high %s (%s)", idle_reason, frame_text(ring_out_data)));
      end
      EXPECT_FRAME: begin
        if (!ring_out_valid)
          fail($sformatf("no frame left the node one ring_clk cycle after %s", frame_text(sent_frame)));
        check_aged();
        if ((ring_out_data & expect_mask) != (expect_frame & expect_mask))
          fail($sformatf("for %s the node sent %s, expected %s (mask 0x%012h)", frame_text(sent_frame),
                         frame_text(ring_out_data), frame_text(expect_frame), expect_mask));
        if (expect_groups && (int'(ring_out_data[15:0]) < groups_low || int'(ring_out_data[15:0]) > groups_high))
          fail($sformatf("GROUPS reads %0d, while groups completed lie between %0d and %0d", ring_out_data[15:0],
                         groups_low, groups_high));
        check_snapshot();
        frames_checked++;
      end
      default: ;
    endcase
    expect_kind = EXPECT_ANY;
    aged_frame = 0;
    idle_reason = "with no frame due";
  endtask

  // Pick a frame that the node must answer, pass or forward
  function automatic logic [47:0] random_frame();
    logic [31:0] data;
    int          choice;
    data = draw(32'hFFFF_FFFF);
    choice = int'(draw(20));
    if (choice < 6) return ring_frame(FRAME_READ, 6'd0, 8'(draw(4)), data);
    if (choice < 8) return ring_frame(FRAME_READ, 6'd0, 8'(4 + draw(252)), data);
    if (choice < 9) return ring_frame(FRAME_WRITE, 6'd0, 8'(4 + draw(252)), data);
    if (choice < 15) return ring_frame(2'(draw(2)), 6'(1 + draw(63)), 8'(draw(4)), data);
    if (choice < 18) return ring_frame(FRAME_RESPONSE, 6'(draw(64)), 8'(draw(256)), data);
    return ring_frame(FRAME_OTHER, 6'(draw(64)), 8'(draw(256)), data);
  endfunction

  // Queue the rejected write and status checks
  task automatic queue_cap_error_script();
    logic [15:0] rejected;
    case (draw(4))
      0: rejected = 16'hA001;
      1: rejected = 16'hFFFF;
      2: rejected = 16'h0FFF;
      default: rejected = 16'h0000;
    endcase
    scripted.push_back(ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, {16'h0, rejected}));
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_STATUS, 32'h0));
    scripted.push_back(ring_frame(FRAME_WRITE, 6'd0, ADDRESS_STATUS, 32'h0));
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_CAP, 32'h0));
    scripted.push_back(ring_frame(FRAME_WRITE, 6'd0, ADDRESS_STATUS, 32'hFFFF_FFFF));
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_STATUS, 32'h0));
  endtask

  // Queue the closing register checks
  task automatic queue_final_script();
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_GROUPS, 32'h0));
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_STATUS, 32'h0));
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_ID, 32'h0));
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_CAP, 32'h0));
    scripted.push_back(ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, {16'h0, CAP_MAX}));
    scripted.push_back(ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, {16'h0, CAP_MAX + 16'd1}));
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_STATUS, 32'h0));
    scripted.push_back(ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, {16'h0, CAP_MIN}));
    scripted.push_back(ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, {16'h0, CAP_MIN - 16'd1}));
    scripted.push_back(ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, 32'h0));
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_CAP, 32'h0));
    scripted.push_back(ring_frame(FRAME_WRITE, 6'd0, ADDRESS_STATUS, 32'hFFFF_FFFF));
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_STATUS, 32'h0));
    scripted.push_back(ring_frame(FRAME_WRITE, 6'd0, 8'h80, 32'hFFFF_FFFF));
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, 8'h80, 32'h0));
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, 8'hFF, 32'h0));
    scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_GROUPS, 32'h0));
  endtask

  // Restore the case's cap after a restart and release the sender
  task automatic direct();
    if (attempt != attempt_seen) begin
      attempt_seen = attempt;
      config_attempt = -1;
      need_setup = 1;
      setup_sent = 0;
      schedule_next = first_scheduled;
      script_done = 0;
      burst_started = 0;
      burst_sent = 0;
      held_until_ns = NOT_RELEASED;
      aged_due = -1;
    end

    if (need_setup && !reset_busy && reset_requests == resets_done) begin
      if (!setup_sent) begin
        setup_sent = 1;
        if (attempt == 0) begin
          for (int index = 0; index < first_scheduled; index++)
            urgent.push_back(ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, {16'h0, config_line[index][15:0]}));
        end else if (cap != initial_cap) begin
          urgent.push_back(ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, {16'h0, initial_cap}));
        end
      end
      if (urgent.size() == 0 && ($realtime >= cap_changed_ns + WINDOW * RING_PERIOD ||
                                 cap_changed_ns + 2 * RING_PERIOD < release_ns)) begin
        need_setup = 0;
        config_attempt = attempt;
        script_at = ring_cycle + 20 + int'(draw(100));
        $display("ring: cap 0x%04h in place for attempt %0d at ring cycle %0d", cap, attempt, ring_cycle);
      end
    end

    if (config_attempt == attempt && schedule_next < config_entries && schedule_next != burst_first &&
        groups_done > int'(config_line[schedule_next][31:24])) begin
      urgent.push_back(ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, {16'h0, config_line[schedule_next][15:0]}));
      $display("ring: CAP 0x%04h written after group %0d", config_line[schedule_next][15:0],
               config_line[schedule_next][31:24]);
      schedule_next++;
    end

    // Start the burst once every earlier group is out and the cap before it has been in place for T_cfg
    if (config_attempt == attempt && schedule_next == burst_first && groups_done >= held_group &&
        urgent.size() == 0 && $realtime >= cap_changed_ns + WINDOW * RING_PERIOD) begin
      burst_started = 1;
      burst_due = ring_cycle;
      schedule_next += burst_count;
    end

    // Rewrite CAP from the first time it is in place, through every core reset, until the closing checks
    if (storm_wanted && config_attempt == attempt) storm_armed = 1;
    if (aged_due >= 0 && ring_cycle > aged_due + 1) begin
      aged_due = -1;
      $display("ring: the STATUS and GROUPS reads after out_last were lost to a reset");
    end

    if (probe_count != probes_seen) begin
      probes_seen = probe_count;
      probe_attempt = attempt;
      probe_least = probe_groups;
      probe_bit = probe_flag;

      // Read STATUS and GROUPS once, long after the first flag of an attempt, between two CAP writes
      // A probe seen only after a core reset belongs to the attempt before, whose groups are no longer counted.
      if (storm_armed && aged_attempt != attempt && probe_groups <= groups_done) begin
        aged_attempt = attempt;
        aged_bit = probe_flag;
        aged_groups = probe_groups;
        aged_due = ring_cycle + AGED_READ;
        while (aged_due % STORM_SPACING != STORM_SPACING / 2) aged_due++;
        aged_read_cycle = aged_due - ring_cycle;
      end
      probes.delete();
      for (int pair = 0; pair < PROBE_PAIRS; pair++) begin
        probes.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_GROUPS, 32'h0));
        probes.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_STATUS, 32'h0));
      end
      $display("ring: GROUPS and STATUS read in turn for %0d ring cycles", 2 * PROBE_PAIRS);
    end

    if (core_reset_samples >= READ_IN_RESET && !read_in_reset) begin
      read_in_reset = 1;
      urgent.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_STATUS, 32'h0));
      urgent.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_GROUPS, 32'h0));
      $display("ring: STATUS and GROUPS read during the core reset");
    end

    if (config_attempt == attempt && !script_done && ring_cycle >= script_at) begin
      script_done = 1;
      queue_cap_error_script();
    end

    if (final_request && config_attempt == attempt && !final_started) begin
      final_started = 1;
      final_at_ns = $realtime + (WINDOW + 2) * RING_PERIOD;
    end
    if (final_started && !final_sent && $realtime >= final_at_ns && urgent.size() == 0 && scripted.size() == 0 &&
        probes.size() == 0 && aged_due < 0 && burst_sent == (burst_started ? burst_count : 0)) begin
      final_sent = 1;
      queue_final_script();
    end
  endtask

  always @(negedge ring_clk) begin
    logic [47:0] frame;
    bit          send;

    ring_cycle++;
    record();
    check_output();

    frame = '0;
    send = 0;
    if (reset_left > 0) begin
      reset_left--;
      reset_age++;
      if (reset_left == 0) begin
        ring_rst_n = 1;
        cap_changed_ns = $realtime;
        lost_left = LOST_CYCLES;
        $display("ring: ring_rst_n released at ring cycle %0d", ring_cycle);
      end
    end else if (reset_requests > resets_done) begin
      resets_done++;
      ring_rst_n = 0;
      reset_left = reset_length;
      reset_age = 0;
      urgent.delete();
      scripted.delete();
      probes.delete();
      if (aged_due >= 0) $display("ring: the STATUS and GROUPS reads after out_last are dropped for the ring reset");
      aged_due = -1;
      cap = CAP_RESET;
      cap_error = 0;
      $display("ring: ring_rst_n asserted at ring cycle %0d for %0d cycles", ring_cycle, reset_length);
    end

    if (!ring_rst_n) begin
      // Feed frames that the node must lose
      send = (draw(2) == 0);
      frame = random_frame();
      expect_kind = (reset_age + 1 > RESET_SETTLE) ? EXPECT_IDLE : EXPECT_ANY;
      idle_reason = $sformatf("in ring cycle %0d of ring reset", reset_age + 1);
    end else if (lost_left > 0) begin
      // Send writes in the cycles after ring reset, which the node must lose
      send = probe_lost && resets_done > 0;
      frame = (lost_left == LOST_CYCLES) ? ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, 32'h0000_FFFF) :
              ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, {16'h0, CAP_MIN});
      expect_kind = EXPECT_IDLE;
      idle_reason = $sformatf("for %s sent in ring cycle %0d after ring_rst_n rose, which must be lost",
                              frame_text(frame), LOST_CYCLES - lost_left + 1);
      if (!send) idle_reason = "with no frame due";
      lost_left--;
      if (lost_left == 0 && send) begin
        scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_CAP, 32'h0));
        scripted.push_back(ring_frame(FRAME_READ, 6'd0, ADDRESS_STATUS, 32'h0));
      end
    end else begin
      direct();
      if (burst_started && burst_sent < burst_count && ring_cycle >= burst_due) begin
        send = 1;
        frame = ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, {16'h0, config_line[burst_first + burst_sent][15:0]});
        // Release the held group at ring cycle 67 counted from the edge that takes the first write. Its response
        // leaves at cycle 1, so that is T_cfg after the response plus two cycles.
        if (burst_sent == 0) held_until_ns = $realtime + RING_PERIOD / 2 + (CONFIG_DELAY + 3) * RING_PERIOD;
        $display("ring: burst CAP write %0d of %0d, 0x%04h, at ring cycle %0d", burst_sent + 1, burst_count,
                 config_line[burst_first + burst_sent][15:0], ring_cycle);
        burst_sent++;
        burst_due = ring_cycle + BURST_SPACING;
      end else if (storm_armed && !final_started && ring_cycle % STORM_SPACING == 0) begin
        send = 1;
        frame = ring_frame(FRAME_WRITE, 6'd0, ADDRESS_CAP, {16'h0, cap});
      end else if (aged_due >= 0 && ring_cycle == aged_due) begin
        send = 1;
        frame = ring_frame(FRAME_READ, 6'd0, ADDRESS_STATUS, 32'h0);
        aged_frame = 1;
      end else if (aged_due >= 0 && ring_cycle == aged_due + 1) begin
        send = 1;
        frame = ring_frame(FRAME_READ, 6'd0, ADDRESS_GROUPS, 32'h0);
        aged_frame = 2;
        aged_due = -1;
      end else if (urgent.size() > 0) begin
        send = 1;
        frame = urgent.pop_front();
      end else if (probes.size() > 0) begin
        send = 1;
        frame = probes.pop_front();
      end else if (scripted.size() > 0) begin
        send = 1;
        frame = scripted.pop_front();
      end else if (!final_started && draw(3) == 0) begin
        send = 1;
        frame = random_frame();
      end
      if (send) expect_response(frame);
      else expect_kind = EXPECT_IDLE;

      if (final_sent && !send && !final_done) begin
        final_done = 1;
        $display("ring: closing register checks done, %0d frames checked, %0d GROUPS and STATUS pairs after a flag",
                 frames_checked, pairs_checked);
      end
    end

    ring_in_valid = send;
    ring_in_data = send ? frame : 48'(random_frame());
  end

endmodule
