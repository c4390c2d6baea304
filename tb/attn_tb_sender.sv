// Input stream sender
`timescale 1ns/1ps

module attn_tb_sender
  import attn_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  output logic         rst_n,
  output logic         in_valid,
  output logic [1:0]   in_kind,
  output logic         in_last,
  output logic [255:0] in_data,
  output logic [15:0]  in_scale,
  input  logic         in_credit,
  input  logic         last_held,
  input  int           config_attempt,
  input  int           reset_requests,
  input  int           reset_length,
  input  int           held_group,
  input  real          held_until_ns,
  output int           attempt,
  output real          release_ns,
  output int           stream_lines,
  output int           beats_sent,
  output int           credits_in_hand,
  output logic         credits_seen,
  output logic         stream_done,
  output int           early_sure,
  output int           early_maybe,
  output int           overrun_sent,
  output int           kind_errors_sent,
  output int           last_errors_sent,
  output longint       activity,
  output int           chunk_cycles,
  output int           boundary_cycles,
  output real          steady_from_ns,
  output real          steady_to_ns,
  output int           inject_count,
  output longint       inject_cycle,
  output int           inject_flag
);

  localparam int STREAM_DEPTH = 1 << 17;
  localparam int CHUNK_DEPTH = STREAM_DEPTH / CHUNK_BEATS;
  localparam int FIRST_RESET_CYCLES = 150;

  logic [275:0] stream [STREAM_DEPTH];
  bit           sets_kind_error [STREAM_DEPTH];
  bit           sets_last_error [STREAM_DEPTH];

  int           chunk_first [CHUNK_DEPTH];
  int           chunk_end [CHUNK_DEPTH];
  bit           chunk_opens [CHUNK_DEPTH];
  bit           chunk_closes [CHUNK_DEPTH];
  int           chunk_group [CHUNK_DEPTH];
  longint       credit_cycle [CHUNK_DEPTH];

  int           chunks = 0;
  int           groups = 0;

  string        case_name = "";
  string        sender_mode = "fast";
  string        reset_mode = "none";
  bit           gappy = 0;
  bit           early_beats = 0;
  bit           overrun_wanted = 0;
  int unsigned  random_state = 1;

  int           reset_left = 0;
  int           reset_age = 0;
  int           release_age = 0;
  int           resets_done = 0;
  int           credits_granted = 0;
  int           chunks_started = 0;
  int           chunks_done = 0;
  int           chunk_index = 0;
  int           line = 0;
  bit           in_chunk = 0;
  int           gap_left = 0;
  int           zero_wait = 0;
  bit           credit_now = 0;
  bit           injected = 0;
  int           steady_total = 0;
  int           steady_count = 0;
  real          period_ns = 0.941;

  function automatic int unsigned draw(int unsigned range);
    random_state = shuffle(random_state);
    return random_state % range;
  endfunction

  // Load and parse the stream
  initial begin
    int    seed;
    string path;
    int    body;
    bit    opening;

    rst_n = 0;
    in_valid = 0;
    in_kind = 0;
    in_last = 0;
    in_data = '0;
    in_scale = 0;
    attempt = 0;
    release_ns = 0.0;
    stream_lines = 0;
    beats_sent = 0;
    credits_in_hand = 0;
    credits_seen = 0;
    stream_done = 0;
    early_sure = 0;
    early_maybe = 0;
    overrun_sent = 0;
    kind_errors_sent = 0;
    last_errors_sent = 0;
    activity = 0;
    chunk_cycles = -1;
    boundary_cycles = -1;
    steady_from_ns = 0.0;
    steady_to_ns = 0.0;
    inject_count = 0;
    inject_cycle = -1;
    inject_flag = 0;
    reset_left = FIRST_RESET_CYCLES;

    case_name = option("case");
    sender_mode = option("sender");
    reset_mode = option("reset");
    seed = option("seed").atoi();
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = shuffle(32'h5EED_0001 ^ seed);
    overrun_wanted = option("overrun") == "1";
    if (sender_mode == "gappy") gappy = 1;
    else if (sender_mode != "fast") fail($sformatf("unknown +sender=%s", sender_mode));
    early_beats = (reset_mode == "core" || reset_mode == "both");

    for (int index = 0; index < STREAM_DEPTH; index++) begin
      stream[index] = '0;
      sets_kind_error[index] = 0;
      sets_last_error[index] = 0;
    end
    path = $sformatf("tests/cases/%s/stream.hex", case_name);
    $readmemh(path, stream);

    while (stream_lines < STREAM_DEPTH && !stream[stream_lines][275]) stream_lines++;
    if (stream_lines == STREAM_DEPTH) fail($sformatf("%s is missing or has no end marker", path));

    // Classify beats by position
    line = 0;
    opening = 1;
    while (line < stream_lines) begin
      chunk_first[chunks] = line;
      chunk_opens[chunks] = opening;
      chunk_group[chunks] = groups;
      body = line;
      if (opening) begin
        if (line + QUERY_BEATS > stream_lines) fail($sformatf("%s ends inside query beats", path));
        for (int beat = 0; beat < QUERY_BEATS; beat++) begin
          if (stream[line + beat][274:273] != KIND_QUERY) sets_kind_error[line + beat] = 1;
          if (stream[line + beat][272]) sets_last_error[line + beat] = 1;
        end
        body = line + QUERY_BEATS;
      end
      if (body + CHUNK_BEATS > stream_lines) fail($sformatf("%s ends inside a chunk", path));
      for (int beat = 0; beat < CHUNK_BEATS; beat++) begin
        logic [1:0] kind;
        kind = stream[body + beat][274:273];
        if (beat < CHUNK_BEATS / 2) begin
          if (kind != KIND_KEY && kind != KIND_MASKED) sets_kind_error[body + beat] = 1;
        end else begin
          if (kind != KIND_VALUE) sets_kind_error[body + beat] = 1;
        end
        if (beat != CHUNK_BEATS - 1 && stream[body + beat][272]) sets_last_error[body + beat] = 1;
      end
      chunk_end[chunks] = body + CHUNK_BEATS;
      chunk_closes[chunks] = stream[body + CHUNK_BEATS - 1][272];
      opening = chunk_closes[chunks];
      if (opening) groups++;
      chunks++;
      if (chunks == CHUNK_DEPTH) fail($sformatf("%s has too many chunks", path));
      line = body + CHUNK_BEATS;
    end
    line = 0;
    $display("sender: %0d beats, %0d chunks, %0d groups from %s (%s sender)", stream_lines, chunks, groups, path,
             sender_mode);
  end

  // Drive one beat of the stream
  task automatic drive_line(int index);
    in_valid = 1;
    in_kind = stream[index][274:273];
    in_last = stream[index][272];
    in_scale = stream[index][271:256];
    in_data = stream[index][255:0];
  endtask

  // Drive an idle cycle with random data
  task automatic drive_idle();
    in_valid = 0;
    in_kind = 2'(draw(4));
    in_last = 1'(draw(2));
    in_scale = 16'(draw(65536));
    for (int word = 0; word < 8; word++) in_data[32*word+:32] = draw(32'hFFFF_FFFF);
  endtask

  // Clear the per-reset state
  task automatic restart();
    credits_granted = 0;
    steady_total = 0;
    steady_count = 0;
    chunk_cycles = -1;
    boundary_cycles = -1;
    chunks_started = 0;
    chunks_done = 0;
    chunk_index = 0;
    line = 0;
    in_chunk = 0;
    gap_left = 0;
    zero_wait = 0;
    beats_sent = 0;
    credits_in_hand = 0;
    credits_seen = 0;
    stream_done = 0;
    early_sure = 0;
    early_maybe = 0;
    kind_errors_sent = 0;
    last_errors_sent = 0;
    injected = 0;
  endtask

  // Set kind_error or last_error with the beat on the pins, changing only what its position ignores
  task automatic inject();
    int offset;
    offset = line - chunk_first[chunk_index] - (chunk_opens[chunk_index] ? QUERY_BEATS : 0);
    injected = 1;
    if (kind_errors_sent == 0 && in_kind != KIND_MASKED) begin
      if (offset < 0) in_kind = KIND_VALUE;
      else if (offset < CHUNK_BEATS / 2) in_kind = KIND_VALUE;
      else in_kind = KIND_KEY;
      kind_errors_sent++;
      inject_flag = STATUS_KIND_ERROR;
    end else if (last_errors_sent == 0 && !in_last && line != chunk_end[chunk_index] - 1) begin
      in_last = 1;
      last_errors_sent++;
      inject_flag = STATUS_LAST_ERROR;
    end else begin
      return;
    end
    inject_cycle = cycle;
    inject_count++;
    $display("sender: beat %0d sent at cycle %0d sets %s while out_last is held", line, cycle,
             inject_flag == STATUS_KIND_ERROR ? "kind_error" : "last_error");
  endtask

  // Hold the group after a CAP burst until the ring agent releases it
  function automatic bit held(int chunk);
    return chunk_opens[chunk] && chunk_group[chunk] == held_group && $realtime < held_until_ns;
  endfunction

  // Send the next beat of the running chunk
  task automatic send_next();
    drive_line(line);
    if (sets_kind_error[line]) kind_errors_sent++;
    if (sets_last_error[line]) last_errors_sent++;
    if (last_held && !injected) inject();
    line++;
    beats_sent++;
    activity++;
    if (line == chunk_end[chunk_index]) begin
      in_chunk = 0;
      chunks_done++;
      chunk_index++;
      if (gappy && draw(2) == 0) gap_left = 2 * draw(24) + 1;
    end else if (gappy && draw(6) == 0) begin
      gap_left = 1 + draw(6);
    end
  endtask

  // Time the credit that frees the buffer of an earlier chunk
  task automatic measure();
    int chunk;
    int spacing;
    if (credits_granted >= CHUNK_DEPTH) return;
    credit_cycle[credits_granted] = cycle;
    chunk = credits_granted - 2;
    if (chunk < 1 || chunk >= chunks) return;

    // Leave out the first and last chunk of each group, since the next group's query beats take issue cycles
    if (!chunk_opens[chunk] && !chunk_closes[chunk]) begin
      spacing = int'(cycle - credit_cycle[credits_granted - 1]);
      if (steady_count == 0) steady_from_ns = $realtime - real'(spacing) * period_ns;
      steady_to_ns = $realtime;
      steady_total += spacing;
      steady_count++;
      chunk_cycles = (steady_total + steady_count - 1) / steady_count;
    end

    // Time the two chunks on either side of a boundary between groups of several chunks
    if (chunk >= 2 && chunk_opens[chunk] && !chunk_closes[chunk] && !chunk_opens[chunk - 1]) begin
      spacing = int'(cycle - credit_cycle[credits_granted - 2]) - CHUNK_BEATS;
      if (spacing > boundary_cycles) boundary_cycles = spacing;
    end
  endtask

  always @(negedge clk) begin
    credit_now = in_credit;
    if (!last_held) injected = 0;

    if (reset_left > 0) begin
      reset_age++;
      if (reset_age > RESET_SETTLE && credit_now) fail("in_credit is high while rst_n is asserted");
      reset_left--;
      drive_idle();
      if (early_beats && reset_age > RESET_SETTLE && draw(2) == 0) begin
        drive_line(draw(stream_lines));
        in_valid = 1;
      end
      if (reset_left == 0) begin
        rst_n = 1;
        release_ns = $realtime;
        release_age = 0;
        $display("sender: rst_n released at cycle %0d, attempt %0d", cycle, attempt);
        if (early_beats) begin
          drive_line(0);
          early_maybe++;
        end
      end
    end else if (reset_requests > resets_done) begin
      resets_done++;
      attempt++;
      restart();
      rst_n = 0;
      reset_age = 0;
      reset_left = reset_length;
      drive_idle();
      activity++;
      $display("sender: rst_n asserted at cycle %0d for %0d cycles, stream restarts", cycle, reset_length);
    end else begin
      release_age++;
      drive_idle();

      // Place a second beat before the first credits, once the reset has surely left the core
      if (early_beats && release_age == 8 && credits_granted == 0 && !credit_now) begin
        drive_line(0);
        early_sure++;
        early_maybe++;
      end else if (config_attempt == attempt) begin
        if (!in_chunk && chunk_index < chunks && credits_in_hand > 0 && gap_left == 0 && !held(chunk_index)) begin
          if (chunk_opens[chunk_index] && chunk_group[chunk_index] == held_group)
            $display("sender: first query beat of group %0d sent at cycle %0d, %0.1f ns after its release", held_group,
                     cycle, $realtime - held_until_ns);
          in_chunk = 1;
          credits_in_hand--;
          chunks_started++;
          zero_wait = 0;
        end
        if (!in_chunk && credits_in_hand == 0 && chunks_started > 0) zero_wait++;

        if (in_chunk) begin
          if (gap_left > 0) gap_left--;
          else send_next();
        end else if (gap_left > 0) begin
          gap_left--;
        end else if (overrun_wanted && attempt == 0 && overrun_sent < 3 && credits_in_hand == 0 && !credit_now &&
                     zero_wait >= 16) begin
          drive_line(chunk_first[(chunk_index < chunks) ? chunk_index : 0]);
          overrun_sent++;
          $display("sender: beat without a credit sent at cycle %0d", cycle);
        end
      end

      if (credit_now) begin
        if (credits_granted == 0)
          $display("sender: first credit at cycle %0d, %0d cycles after rst_n rose", cycle, release_age);
        measure();
        credits_granted++;
        credits_in_hand++;
        credits_seen = 1;
        activity++;
      end
      if (credits_granted > chunks_done + 2)
        fail($sformatf("in_credit pulsed %0d times after reset but only %0d chunks were sent, with two buffers",
                       credits_granted, chunks_done));

      if (!stream_done && chunk_index == chunks && !in_chunk) begin
        stream_done = 1;
        $display("sender: whole stream sent at cycle %0d", cycle);
      end
    end
  end

endmodule
