// Input credit return

module attn_input_credit (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_done,
  input  logic cfg_ready,
  input  logic [1:0] credit_request,
  output logic in_credit,
  output logic core_ready
);

  logic first_pair;
  logic [2:0] pending;
  logic [2:0] waiting;
  logic issue;

  // Grant the first two credits once the far tiles are out of reset and a copy has arrived,
  // and report the core ready from then on
  assign first_pair = reset_done && cfg_ready && !core_ready;

  // Keep one low cycle between pulses so that every pulse stands alone
  assign waiting = pending + {1'b0, first_pair, 1'b0} + {2'd0, credit_request[0]} + {2'd0, credit_request[1]};
  assign issue = waiting != 3'd0 && !in_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      pending <= 3'd0;
      in_credit <= 1'b0;
    end else begin
      if (first_pair) begin
        core_ready <= 1'b1;
      end
      pending <= waiting - {2'd0, issue};
      in_credit <= issue;
    end
  end

endmodule
