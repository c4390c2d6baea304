// Output receiver and scoreboard
`timescale 1ns/1ps

module attn_tb_receiver
  import attn_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         rst_n,
  input  logic         out_valid,
  input  logic         out_last,
  input  logic [127:0] out_data,
  output logic         out_ready,
  input  logic         stream_done,
  input  int           inject_count,
  input  longint       inject_cycle,
  input  int           inject_flag,
  input  int           held_group,
  output logic         last_held,
  output int           probe_count,
  output int           probe_groups,
  output int           probe_flag,
  output int           expected_beats,
  output int           beats_done,
  output int           groups_done,
  output logic         all_done,
  output longint       transfers
);

  localparam int EXPECTED_DEPTH = 1 << 14;
  localparam int BURST_DEPTH = 17 * GROUP_OUTPUT_BEATS;

  logic [131:0] expected [EXPECTED_DEPTH];

  // Outputs of the group after a CAP burst, first for the cap before it, then for each burst value
  logic [131:0] burst_expected [BURST_DEPTH];
  int           burst_values = -1;
  logic [15:0]  burst_match = '0;

  string        case_name = "";
  string        backpressure = "none";
  bit           overrun_hold = 0;
  int unsigned  random_state = 1;

  int           reset_age = 0;
  int           pause_left = 0;
  int           paused_beat = -1;
  bit           held = 0;
  logic         held_last = 0;
  logic [127:0] held_data = '0;
  bit           hold_done = 0;
  bit           probe_wanted = 0;
  int           probes_left = 0;
  int           probe_beat = -1;
  longint       hold_cycle = 0;
  int           hold_inject_count = 0;
  bit           probe_release = 0;

  // Status probe timing. The margin covers the input pipeline in front of a flag.
  localparam int PROBE_MARGIN = 8;
  localparam int PROBE_PATIENCE = 400;

  localparam int LONG_PAUSES = 6;
  int           long_pause [LONG_PAUSES] = '{67, 131, 197, 263, 331, 401};

  function automatic int unsigned draw(int unsigned range);
    random_state = shuffle(random_state);
    return random_state % range;
  endfunction

  // Load the expected output
  initial begin
    int    seed;
    string path;

    out_ready = 0;
    expected_beats = 0;
    beats_done = 0;
    groups_done = 0;
    all_done = 0;
    transfers = 0;
    last_held = 0;
    probe_count = 0;
    probe_groups = 0;
    probe_flag = 0;

    case_name = option("case");
    backpressure = option("backpressure");
    seed = option("seed").atoi();
    random_state = shuffle(32'h5EED_0002 ^ seed);
    overrun_hold = option("overrun") == "1";
    probe_wanted = option("probe") == "1";
    if (backpressure != "none" && backpressure != "random" && backpressure != "windows")
      fail($sformatf("unknown +backpressure=%s", backpressure));

    for (int index = 0; index < EXPECTED_DEPTH; index++) expected[index] = '0;
    path = $sformatf("tests/cases/%s/expected.hex", case_name);
    $readmemh(path, expected);

    while (expected_beats < EXPECTED_DEPTH && !expected[expected_beats][131]) expected_beats++;
    if (expected_beats == EXPECTED_DEPTH) fail($sformatf("%s is missing or has no end marker", path));
    if (expected_beats % GROUP_OUTPUT_BEATS != 0) fail($sformatf("%s holds %0d beats, not whole groups", path,
                                                                 expected_beats));
    for (int beat = 0; beat < expected_beats; beat++)
      if (expected[beat][128] != (beat % GROUP_OUTPUT_BEATS == GROUP_OUTPUT_BEATS - 1))
        fail($sformatf("%s marks out_last wrongly on beat %0d", path, beat));
    $display("receiver: %0d groups expected from %s (%s backpressure)", expected_beats / GROUP_OUTPUT_BEATS, path,
             backpressure);
  end

  // Choose out_ready for this cycle
  function automatic logic choose_ready();
    int beat;
    beat = beats_done % GROUP_OUTPUT_BEATS;

    // Hold out_last until the sender has set a flag, then take it a few cycles later
    if (last_held) begin
      if (inject_count != hold_inject_count) begin
        if (cycle < inject_cycle + PROBE_MARGIN) return 0;
        last_held = 0;
        probe_release = 1;
        return 1;
      end
      if (cycle - hold_cycle > PROBE_PATIENCE || stream_done) begin
        last_held = 0;
        $display("receiver: no flag could be set while out_last was held, beat taken at cycle %0d", cycle);
        return 1;
      end
      return 0;
    end
    if (probe_wanted && probes_left > 0 && out_valid && out_last && !stream_done && probe_beat != beats_done) begin
      probe_beat = beats_done;
      last_held = 1;
      hold_cycle = cycle;
      hold_inject_count = inject_count;
      return 0;
    end

    if (pause_left > 0) begin
      pause_left--;
      return 0;
    end

    // Hold the first group long enough to stall the input and leave the sender without credit
    if (overrun_hold && !hold_done && out_valid && beats_done == 0) begin
      hold_done = 1;
      pause_left = 1500;
      $display("receiver: out_ready held low for 1501 cycles at cycle %0d", cycle);
      return 0;
    end

    case (backpressure)
      "random": begin
        if (draw(6) == 0) begin
          pause_left = 2 * draw(12);
          return 0;
        end
      end
      "windows": begin
        if (out_valid && beat % 8 == 0 && paused_beat != beats_done) begin
          paused_beat = beats_done;
          pause_left = long_pause[draw(LONG_PAUSES)] - 1;
          return 0;
        end
        if (draw(32) == 0) begin
          pause_left = 2 * draw(5);
          return 0;
        end
      end
      default: ;
    endcase
    return 1;
  endfunction

  // Load the outputs that the group after the burst may give
  task automatic load_burst();
    string path;
    int    lines;
    for (int index = 0; index < BURST_DEPTH; index++) burst_expected[index] = '0;
    path = $sformatf("tests/cases/%s/burst.hex", case_name);
    $readmemh(path, burst_expected);
    lines = 0;
    while (lines < BURST_DEPTH && !burst_expected[lines][131]) lines++;
    if (lines == BURST_DEPTH || lines % GROUP_OUTPUT_BEATS != 0 || lines < 2 * GROUP_OUTPUT_BEATS)
      fail($sformatf("%s is missing, has no end marker or does not hold whole groups", path));
    burst_values = lines / GROUP_OUTPUT_BEATS - 1;
    $display("receiver: group %0d may give the outputs of any of %0d burst values, from %s", held_group,
             burst_values, path);
  endtask

  // Compare a beat of the group after the burst with the outputs of every burst value
  task automatic take_burst_beat(int group, int beat, logic [128:0] seen);
    logic [128:0] stale;
    if (burst_values < 0) load_burst();
    if (beat == 0) burst_match = '0;
    for (int value = 1; value <= burst_values; value++)
      if (beat == 0 || burst_match[value])
        burst_match[value] = seen === burst_expected[value * GROUP_OUTPUT_BEATS + beat][128:0];
    if (burst_match == 0) begin
      stale = burst_expected[beat][128:0];
      fail($sformatf("group %0d beat %0d (row %0d, dimensions %0d to %0d) at cycle %0d, %s, seen last %0d %s",
                     group, beat, beat / 8, 8 * (beat % 8), 8 * (beat % 8) + 7, cycle,
                     seen === stale ? "gives the outputs of the cap written before the burst and of no burst value" :
                                      "gives the outputs of no one burst value",
                     out_last, $sformatf("data 0x%032h, burst value 1 gives 0x%032h", out_data,
                                         burst_expected[GROUP_OUTPUT_BEATS + beat][127:0])));
    end
    if (out_last)
      for (int value = burst_values; value >= 1; value--)
        if (burst_match[value])
          $display("receiver: group %0d took burst value %0d of %0d", group, value, burst_values);
  endtask

  // Compare one transferred beat
  task automatic take_beat();
    int           group;
    int           beat;
    logic [128:0] seen;
    logic [128:0] wanted;
    group = beats_done / GROUP_OUTPUT_BEATS;
    beat = beats_done % GROUP_OUTPUT_BEATS;
    seen = {out_last, out_data};
    wanted = expected[beats_done][128:0];
    if (group == held_group) take_burst_beat(group, beat, seen);
    else if (seen !== wanted)
      fail($sformatf("group %0d beat %0d (row %0d, dimensions %0d to %0d) at cycle %0d, expected last %0d %s",
                     group, beat, beat / 8, 8 * (beat % 8), 8 * (beat % 8) + 7, cycle, wanted[128],
                     $sformatf("data 0x%032h, seen last %0d data 0x%032h", wanted[127:0], out_last, out_data)));
    beats_done++;
    transfers++;
    if (out_last && probe_release) begin
      probe_release = 0;
      probes_left--;
      probe_groups = groups_done + 1;
      probe_flag = inject_flag;
      probe_count++;
      $display("receiver: out_last taken at cycle %0d, %0d cycles after the flag was set", cycle,
               cycle - inject_cycle);
    end
    if (out_last) begin
      groups_done++;
      $display("receiver: group %0d of %0d matched at cycle %0d", groups_done, expected_beats / GROUP_OUTPUT_BEATS,
               cycle);
    end
    if (beats_done == expected_beats) all_done = 1;
  endtask

  always @(negedge clk) begin
    logic ready;

    if (!rst_n) begin
      if (reset_age == 0) begin
        beats_done = 0;
        groups_done = 0;
        all_done = 0;
        pause_left = 0;
        paused_beat = -1;
        probes_left = 2;
        probe_beat = -1;
        probe_release = 0;
      end
      reset_age++;
      if (reset_age > RESET_SETTLE && out_valid) fail("out_valid is high while rst_n is asserted");
      out_ready = 0;
      held = 0;
      last_held = 0;
    end else begin
      reset_age = 0;

      // Check a refused beat is still offered unchanged
      if (held && (!out_valid || out_data != held_data || out_last != held_last))
        fail($sformatf("beat refused at cycle %0d changed before it was taken, now valid %0d last %0d %s", cycle - 1,
                       out_valid, out_last,
                       $sformatf("data 0x%032h, was last %0d data 0x%032h", out_data, held_last, held_data)));

      if (all_done && out_valid)
        fail($sformatf("out_valid is high after all %0d expected beats, data 0x%032h", expected_beats, out_data));

      ready = choose_ready();
      out_ready = ready;
      if (out_valid && ready) take_beat();
      held = out_valid && !ready;
      held_data = out_data;
      held_last = out_last;
    end
  end

endmodule
