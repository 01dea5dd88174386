// Bank swap, costing issue and the control pipeline of the lanes.
module wmf_sequencer #(
  parameter LANES = 5
) (
  input  wire       clk,
  input  wire       reset_n,
  input  wire       window_ready,
  input  wire       result_sent,
  output wire       swap,
  output reg  [2:0] issue_column,
  output reg  [3:0] issue_round,
  output wire       costing,        // a pixel in the costing pipeline
  output wire       hold_enable,    // stage 0 holds the last column of a round
  output wire       start,          // stage 3 holds the first column of a round
  output wire       capture,        // stage 4 holds the last column of a round
  output wire       first_round     // stage 4 holds round 0
);

  localparam integer ROUNDS = (25 + LANES - 1) / LANES;
  localparam [3:0]   LAST_ROUND = ROUNDS[3:0] - 4'd1;

  // SWAP
  // A pixel starts only while at most one earlier result is unsent, because
  // the argmin and the result register hold one each.
  reg       issuing;
  reg [1:0] outstanding;
  wire      last_issue;
  wire      compute_free;

  assign last_issue = issue_column == 3'd4 && issue_round == LAST_ROUND;
  assign compute_free = !issuing || last_issue;
  assign swap = window_ready && compute_free && outstanding != 2'd2;

  always @(posedge clk) begin
    if (!reset_n)
      outstanding <= 2'd0;
    else if (swap && !result_sent)
      outstanding <= outstanding + 2'd1;
    else if (result_sent && !swap)
      outstanding <= outstanding - 2'd1;
  end

  // ISSUE
  always @(posedge clk) begin
    if (!reset_n) begin
      issuing <= 1'b0;
      issue_column <= 3'd0;
      issue_round <= 4'd0;
    end else if (swap) begin
      issuing <= 1'b1;
      issue_column <= 3'd0;
      issue_round <= 4'd0;
    end else if (issuing) begin
      if (last_issue)
        issuing <= 1'b0;
      if (issue_column == 3'd4) begin
        issue_column <= 3'd0;
        issue_round <= issue_round + 4'd1;
      end else begin
        issue_column <= issue_column + 3'd1;
      end
    end
  end

  // CONTROL PIPELINE
  reg [3:0] stage_valid;
  reg [3:0] stage_first_column;
  reg [4:0] stage_last_column;
  reg [4:0] stage_first_round;

  always @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 4'd0;
      stage_first_column <= 4'd0;
      stage_last_column <= 5'd0;
      stage_first_round <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], issuing};
      stage_first_column <= {stage_first_column[2:0], issuing && issue_column == 3'd0};
      stage_last_column <= {stage_last_column[3:0], issuing && issue_column == 3'd4};
      stage_first_round <= {stage_first_round[3:0], issuing && issue_round == 4'd0};
    end
  end

  assign costing = issuing || stage_valid != 4'd0;
  assign hold_enable = stage_last_column[0];
  assign start = stage_first_column[3];
  assign capture = stage_last_column[4];
  assign first_round = stage_first_round[4];

  // The checks hold only after a whole reset of both levels. From a random
  // start the reset pipeline can pulse this tile's reset while the top is
  // not yet reset, so the checks wait until the reset has been low for its
  // minimum length of eight cycles. None of this reaches the netlist.
  reg [3:0] reset_cycles = 4'd0;
  reg       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset_n)
      reset_cycles <= 4'd0;
    else if (reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles == 4'd7 && !reset_n)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_armed && reset_n)
      assert (!(result_sent && outstanding == 2'd0))
        else $error("result sent with no pixel outstanding");
  end

endmodule
