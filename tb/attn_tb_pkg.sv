// Testbench constants and helpers
`timescale 1ns/1ps

package attn_tb_pkg;

  // Register ring
  localparam logic [1:0] FRAME_WRITE = 2'd0;
  localparam logic [1:0] FRAME_READ = 2'd1;
  localparam logic [1:0] FRAME_RESPONSE = 2'd2;
  localparam logic [1:0] FRAME_OTHER = 2'd3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CAP = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_GROUPS = 8'h03;

  localparam logic [31:0] ID_VALUE = 32'h4D41_5454;
  localparam logic [15:0] CAP_RESET = 16'h5000;
  localparam logic [15:0] CAP_MIN = 16'h1000;
  localparam logic [15:0] CAP_MAX = 16'hA000;

  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_CAP_ERROR = 1;
  localparam int STATUS_EARLY_ERROR = 8;
  localparam int STATUS_OVERRUN_ERROR = 9;
  localparam int STATUS_KIND_ERROR = 10;
  localparam int STATUS_LAST_ERROR = 11;

  // Configuration copy delay, T_cfg in ring_clk cycles
  localparam int CONFIG_DELAY = 64;

  // Allowance on top of T_cfg for the testbench's own sampling of core events
  localparam int CONFIG_MARGIN = 8;

  // Input stream
  localparam logic [1:0] KIND_QUERY = 2'd0;
  localparam logic [1:0] KIND_KEY = 2'd1;
  localparam logic [1:0] KIND_MASKED = 2'd2;
  localparam logic [1:0] KIND_VALUE = 2'd3;

  localparam int QUERY_BEATS = 8;
  localparam int CHUNK_BEATS = 256;
  localparam int GROUP_OUTPUT_BEATS = 32;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;

  // Cycles after a reset is asserted before its outputs must be quiet
  localparam int RESET_SETTLE = 4;

  // Name the settings of each run
  function automatic string preset(string test, string key);
    case (test)
      "workload": if (key == "case") return "workload";
      "back_to_back": if (key == "case") return "back_to_back";
      "drain_backpressure": begin
        if (key == "case") return "long_group";
        if (key == "backpressure") return "windows";
      end
      "masked": begin
        if (key == "case") return "masked";
        if (key == "backpressure") return "random";
        if (key == "probe") return "1";
        if (key == "seed") return "2";
      end
      "exponents": begin
        if (key == "case") return "exponents";
        if (key == "sender") return "gappy";
        if (key == "probe") return "1";
        if (key == "seed") return "3";
      end
      "cap_change": if (key == "case") return "cap_change";
      "fast_sender": if (key == "case") return "small_cap";
      "core_reset": begin
        if (key == "case") return "protocol";
        if (key == "reset") return "core";
        if (key == "resets") return "2";
        if (key == "seed") return "4";
        if (key == "storm") return "1";
      end
      "ring_reset": begin
        if (key == "case") return "workload";
        if (key == "reset") return "ring";
        if (key == "resets") return "2";
        if (key == "probe") return "1";
        if (key == "seed") return "5";
      end
      "both_resets": begin
        if (key == "case") return "random";
        if (key == "reset") return "both";
        if (key == "resets") return "2";
        if (key == "probe") return "1";
        if (key == "seed") return "6";
      end
      "overrun": begin
        if (key == "case") return "random";
        if (key == "sender") return "gappy";
        if (key == "backpressure") return "windows";
        if (key == "overrun") return "1";
        if (key == "probe") return "1";
        if (key == "seed") return "7";
        if (key == "storm") return "1";
      end
      "precision": begin
        if (key == "case") return "precision";
        if (key == "backpressure") return "random";
        if (key == "probe") return "1";
        if (key == "seed") return "8";
      end
      default: ;
    endcase
    case (key)
      "sender": return "fast";
      "backpressure": return "none";
      "reset": return "none";
      "resets": return "1";
      "seed": return "1";
      "overrun": return "0";
      "probe": return "0";
      "storm": return "0";
      default: return "";
    endcase
  endfunction

  // Take a run option from its plusarg, else from the run's preset
  function automatic string option(string key);
    string value;
    string test;
    if ($value$plusargs({key, "=%s"}, value)) return value;
    if ((key == "overrun" || key == "probe" || key == "storm") && $test$plusargs(key)) return "1";
    if (!$value$plusargs("test=%s", test)) test = "";
    return preset(test, key);
  endfunction

  function automatic logic [47:0] ring_frame(logic [1:0] kind, logic [5:0] hops, logic [7:0] address,
                                             logic [31:0] data);
    return {kind, hops, address, data};
  endfunction

  function automatic string frame_text(logic [47:0] frame);
    return $sformatf("kind %0d hops %0d address 0x%02h data 0x%08h", frame[47:46], frame[45:40], frame[39:32],
                     frame[31:0]);
  endfunction

  // Step a xorshift generator
  function automatic int unsigned shuffle(int unsigned state);
    int unsigned value;
    value = (state == 0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  bit failed = 0;

  // Report a failure and stop the calling process, since $finish ends the run only after this time step
  task automatic fail(string reason);
    if (!failed) $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    failed = 1;
    $finish;
    forever #1000;
  endtask

endpackage
