// Window sequencer

module attn_sequencer
  import attn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] chunk_ready,
  input  logic [1:0] chunk_first,
  input  logic [1:0] chunk_last,
  output logic [1:0] chunk_taken,
  output logic [1:0] credit_request,
  output logic [1:0] key_reads_done,

  input  logic query_valid,
  input  logic [2:0] query_index,
  output logic query_ready,
  output logic query_take,
  output logic query_parity,

  input  logic [ROWS-1:0] dirty,
  input  logic [ROWS-1:0] dirty_parity,
  input  logic drain_light,

  output logic phase,
  output logic slot_pair,
  output logic slot_read,
  output logic slot_buffer,
  output logic [KEY_ADDR_WIDTH-1:0] slot_key,
  output logic [1:0] slot_row,
  output logic slot_parity,
  output logic slot_group_first,
  output logic slot_chunk_end,

  output logic window_start,
  output logic window_exchange,
  output logic window_load_zero,
  output logic [1:0] window_load_row,
  output logic window_store,
  output logic [1:0] window_store_row,
  output logic window_store_final,
  output logic window_store_parity,

  output logic config_load,
  output logic config_parity
);

  localparam int WINDOWS = ROWS / ROWS_IN_FLIGHT;
  localparam int WINDOW_SLOTS = KEYS * ROWS_IN_FLIGHT;
  localparam int SLOT_BITS = $clog2(WINDOW_SLOTS);
  localparam int WINDOW_BITS = $clog2(WINDOWS);
  localparam int LAST_READ_SLOT = WINDOW_SLOTS - ROWS_IN_FLIGHT;
  localparam int LAST_ROWS = ROWS - ROWS_IN_FLIGHT;

  // With two rows in flight the first query beat of the credited chunk can be taken only after
  // the second slot of the last key, one cycle after the last key read, so the credit goes out
  // one cycle later to keep the skid buffer from overflowing.
  localparam int CREDIT_LEAD = CREDIT_TO_WRITE + SKID_DEPTH - (ROWS_IN_FLIGHT - 1);

  // window and chunk state
  logic [SLOT_BITS-1:0] window_age;
  logic window_busy;
  logic [SLOT_BITS-1:0] slot_index;
  logic [WINDOW_BITS-1:0] window_index;
  logic chunk_active;
  logic chunk_buffer;
  logic chunk_is_first;
  logic chunk_is_last;
  logic chunk_parity;
  logic next_buffer;
  logic next_group_parity;

  // rows held in the tiles' active words
  logic held_valid;
  logic [1:0] held_row;
  logic held_final;
  logic held_parity;

  // query banks and credits
  logic [1:0] queries_loaded;
  logic query_group_parity;
  logic credit_hold;

  logic second_slot;
  logic last_slot;
  logic last_window;
  logic issue_done;
  logic can_start;
  logic more_windows;
  logic [WINDOW_BITS-1:0] next_index;
  logic next_first;
  logic next_last;
  logic next_parity;
  logic next_exchange;
  logic next_load_zero;
  logic next_store;
  logic [1:0] den_busy;
  logic store_clear;
  logic load_clear;
  logic group_clear;
  logic start_issue;
  logic start_flush;

  // Find the group parities that still drain
  always_comb begin
    den_busy = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (dirty[r]) begin
        den_busy[dirty_parity[r]] = 1'b1;
      end
    end
  end

  // Offer the key lanes to a query beat, never between the two rows of one key. While the buffer
  // whose credit is out waits for its last key read, hold the beats of the chunk that the credit
  // grants. Beats of a chunk still being filled may pass, because nothing waits behind them.
  assign second_slot = ROWS_IN_FLIGHT > 1 && window_busy && slot_index[0];
  assign query_ready = !queries_loaded[query_group_parity] && !second_slot
                    && !(credit_hold && chunk_ready[next_buffer]);
  assign query_take = query_valid && query_ready;
  assign query_parity = query_group_parity;

  // Issue the next slot of the window unless a query beat takes it
  assign slot_pair = window_busy && !query_take;
  assign slot_read = slot_pair && !second_slot;
  assign slot_buffer = chunk_buffer;
  assign slot_key = KEY_ADDR_WIDTH'(slot_index >> (ROWS_IN_FLIGHT - 1));
  assign slot_row = 2'(window_index * ROWS_IN_FLIGHT) + 2'(second_slot);
  assign slot_parity = chunk_parity;
  assign slot_group_first = chunk_is_first;
  assign last_window = window_index == WINDOW_BITS'(WINDOWS - 1);
  assign last_slot = slot_pair && slot_index == SLOT_BITS'(WINDOW_SLOTS - 1);
  assign slot_chunk_end = slot_read && last_window && slot_index == SLOT_BITS'(LAST_READ_SLOT);
  assign key_reads_done = slot_chunk_end ? (chunk_buffer ? 2'b10 : 2'b01) : 2'b00;

  // Start windows on even cycles only, one window length apart
  assign issue_done = !window_busy || last_slot;
  assign can_start = issue_done && window_age == SLOT_BITS'(WINDOW_SLOTS - 1) && phase;

  // Describe the next window of the chunk, or the first window of the next chunk
  assign more_windows = chunk_active && !last_window;
  assign next_index = more_windows ? window_index + WINDOW_BITS'(1) : '0;
  assign next_first = more_windows ? chunk_is_first : chunk_first[next_buffer];
  assign next_last = more_windows ? chunk_is_last : chunk_last[next_buffer];
  assign next_parity = more_windows || !chunk_first[next_buffer] ? chunk_parity : next_group_parity;

  // Exchange and load rules. With one row in flight every window exchanges, loading the row after
  // the next one. With two, only windows at group boundaries exchange, and they load zeros.
  if (ROWS_IN_FLIGHT == 1) begin : g_single
    assign next_exchange = 1'b1;
    assign next_load_zero = next_index != WINDOW_BITS'(WINDOWS - 1) ? next_first : next_last;
  end else begin : g_double
    assign next_exchange = (held_valid && held_final) || (next_index == '0 && next_first);
    assign next_load_zero = 1'b1;
  end

  assign next_store = next_exchange && held_valid;

  // Check the locations the window writes, the drain ahead of its loads, and the group's banks
  always_comb begin
    store_clear = 1'b1;
    for (int r = 0; r < ROWS_IN_FLIGHT; r++) begin
      if (next_store && dirty[held_row + 2'(r)]) begin
        store_clear = 1'b0;
      end
    end
  end

  assign load_clear = next_load_zero || drain_light;
  assign group_clear = !(next_index == '0 && next_first)
                    || (queries_loaded[next_parity] && !den_busy[next_parity]);
  assign start_issue = can_start && (more_windows || chunk_ready[next_buffer]) && group_clear
                    && store_clear && load_clear;

  // Store the last rows of a group when no chunk follows, once the drain has caught up
  assign start_flush = can_start && !more_windows && !chunk_ready[next_buffer] && held_valid && held_final
                    && held_row == 2'(LAST_ROWS) && dirty == '0;

  // Free-running phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Window start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_start <= 1'b0;
      window_age <= SLOT_BITS'(WINDOW_SLOTS - 1);
    end else begin
      window_start <= start_issue || start_flush;
      if (start_issue || start_flush) begin
        window_age <= '0;
      end else if (window_age != SLOT_BITS'(WINDOW_SLOTS - 1)) begin
        window_age <= window_age + SLOT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_issue || start_flush) begin
      window_exchange <= start_flush || next_exchange;
      window_load_zero <= start_flush || next_load_zero;
      window_load_row <= 2'(next_index) + 2'd1;
      window_store <= start_flush || next_store;
      window_store_row <= held_row;
      window_store_final <= held_final;
      window_store_parity <= held_parity;
    end
  end

  // Slots of the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_busy <= 1'b0;
      slot_index <= '0;
    end else begin
      if (start_issue) begin
        window_busy <= 1'b1;
        slot_index <= '0;
      end else if (last_slot) begin
        window_busy <= 1'b0;
      end else if (slot_pair) begin
        slot_index <= slot_index + SLOT_BITS'(1);
      end
    end
  end

  // Chunk in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_active <= 1'b0;
      window_index <= '0;
      chunk_buffer <= 1'b0;
      chunk_is_first <= 1'b0;
      chunk_is_last <= 1'b0;
      chunk_parity <= 1'b0;
      next_buffer <= 1'b0;
      next_group_parity <= 1'b0;
      chunk_taken <= 2'b00;
    end else begin
      chunk_taken <= 2'b00;
      if (start_issue) begin
        window_index <= next_index;
        if (!more_windows) begin
          chunk_active <= 1'b1;
          chunk_buffer <= next_buffer;
          chunk_is_first <= next_first;
          chunk_is_last <= next_last;
          chunk_parity <= next_parity;
          next_buffer <= !next_buffer;
          chunk_taken <= next_buffer ? 2'b10 : 2'b01;
          if (next_first) begin
            next_group_parity <= !next_group_parity;
          end
        end
      end else if (last_slot && last_window) begin
        chunk_active <= 1'b0;
      end
    end
  end

  // Rows held in the active words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_row <= '0;
      held_final <= 1'b0;
      held_parity <= 1'b0;
    end else if (start_issue) begin
      held_valid <= 1'b1;
      held_row <= 2'(next_index * ROWS_IN_FLIGHT);
      held_final <= next_last;
      held_parity <= next_parity;
    end else if (start_flush) begin
      held_valid <= 1'b0;
    end
  end

  // Take the group's configuration with its first window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_load <= 1'b0;
      config_parity <= 1'b0;
    end else begin
      config_load <= start_issue && next_index == '0 && next_first;
      config_parity <= next_parity;
    end
  end

  // Query banks fill with eight beats and free up after their group's last key
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queries_loaded <= 2'b00;
      query_group_parity <= 1'b0;
    end else begin
      if (query_take && query_index == 3'd7) begin
        queries_loaded[query_group_parity] <= 1'b1;
        query_group_parity <= !query_group_parity;
      end
      if (last_slot && last_window && chunk_is_last) begin
        queries_loaded[chunk_parity] <= 1'b0;
      end
    end
  end

  // Return the buffer's credit a fixed lead before its last key read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_request <= 2'b00;
      credit_hold <= 1'b0;
    end else begin
      credit_request <= 2'b00;
      if (slot_pair && last_window && slot_index == SLOT_BITS'(LAST_READ_SLOT - CREDIT_LEAD - 1)) begin
        credit_request <= chunk_buffer ? 2'b10 : 2'b01;
        credit_hold <= 1'b1;
      end else if (slot_chunk_end) begin
        credit_hold <= 1'b0;
      end
    end
  end

  // Check that a chunk continues its group or starts a new one
  always_ff @(posedge clk) begin
    if (rst_n && start_issue && !more_windows) begin
      assert (held_valid ? next_first == held_final : next_first);
    end
  end

endmodule
