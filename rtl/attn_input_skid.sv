// Input skid buffer

module attn_input_skid #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop,

  output logic overflow
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic head_clk;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0] count;
  logic empty;
  logic full;
  logic head_free;
  logic load_held;
  logic load_pushed;
  logic store;

  // Refill the head register from the held beats first, else straight from the push
  assign empty = count == '0;
  assign full = count == (POINTER_WIDTH + 1)'(DEPTH);
  assign head_free = !head_valid || pop;
  assign load_held = head_free && !empty;
  assign load_pushed = head_free && empty && push;

  // Hold what cannot move on, and drop a beat that finds every entry taken
  assign store = push && !load_pushed && (!full || load_held);
  assign overflow = push && !load_pushed && full && !load_held;

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= !empty || push;
    end
  end

  attn_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_held || load_pushed),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= empty ? push_data : entries[read_pointer];
  end

  // Clock each held entry only when it is written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] entry;

    attn_clock_gate u_gate (
      .clk(clk),
      .enable(store && write_pointer == POINTER_WIDTH'(i)),
      .test_enable(test_mode),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + POINTER_WIDTH'(1);
      end
      if (load_held) begin
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
      end
      count <= count + (POINTER_WIDTH + 1)'(store) - (POINTER_WIDTH + 1)'(load_held);
    end
  end

endmodule
