// One costing lane: five pair units, the column sum and the accumulator.
module wmf_lane (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         enable,            // a pixel in the costing pipeline
  input  wire         hold_enable,       // stage 0 holds the last column of a round
  input  wire [23:0]  candidate,         // before stage 0
  input  wire [119:0] neighbours,        // stage 0, row 0 in 23:0
  input  wire [29:0]  weights,           // stage 0, row 0 in 5:0
  input  wire         start,             // stage 3 holds the first column of a round
  output reg  [23:0]  cost,              // stage 4
  output reg  [23:0]  candidate_held     // the round's candidate, stages 1 to 5
);

  // CLOCK GATES
  wire lane_clk;
  wire hold_clk;

  wmf_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  wmf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // STAGE 0 CANDIDATE
  reg [23:0] candidate_issued;

  always @(posedge lane_clk) begin
    candidate_issued <= candidate;
  end

  // STAGE 1 WEIGHTS
  // Every lane keeps its own copy to keep the fan-out of a weight bit within
  // one lane.
  reg [29:0] lane_weights;

  always @(posedge lane_clk) begin
    lane_weights <= weights;
  end

  // STAGES 1 AND 2 PAIR UNITS
  wire [94:0] products;

  genvar row;
  generate
    for (row = 0; row < 5; row = row + 1) begin : pair
      wmf_pair u_pair (
        .clk       (lane_clk),
        .candidate (candidate_issued),
        .neighbour (neighbours[24*row +: 24]),
        .weight    (lane_weights[6*row +: 6]),
        .product   (products[19*row +: 19])
      );
    end
  endgenerate

  // STAGE 3 COLUMN SUM
  reg [21:0] column_sum;

  always @(posedge lane_clk) begin
    column_sum <= {3'd0, products[18:0]} + {3'd0, products[37:19]} + {3'd0, products[56:38]}
                  + {3'd0, products[75:57]} + {3'd0, products[94:76]};
  end

  // STAGE 4 ACCUMULATOR
  always @(posedge lane_clk) begin
    if (start)
      cost <= {2'd0, column_sum};
    else
      cost <= cost + {2'd0, column_sum};
  end

  // ROUND CANDIDATE
  // The candidate is held for the round after its own, so that the argmin
  // takes it together with its cost at stage 4.
  always @(posedge hold_clk) begin
    candidate_held <= candidate_issued;
  end

endmodule
