// Running minimum over the candidate costs of one pixel, in raster order.
module wmf_argmin #(
  parameter LANES = 5
) (
  input  wire                clk,
  input  wire                reset_n,
  input  wire                scan_en,
  input  wire                capture,          // the lanes hold the costs of a round
  input  wire                first_round,
  input  wire                all_zero,
  input  wire [24*LANES-1:0] costs,
  input  wire [24*LANES-1:0] vectors,
  output reg                 final_valid,
  output wire [28:0]         final_result,     // index in 28:24, vector in 23:0
  input  wire                final_taken
);

  // ROUND CAPTURE
  wire                capture_clk;
  reg [24*LANES-1:0]  round_costs;
  reg [24*LANES-1:0]  round_vectors;

  wmf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    round_costs <= costs;
    round_vectors <= vectors;
  end

  // COMPARE SEQUENCE
  localparam integer LANE_COUNT = LANES;
  localparam [2:0]   LAST_LANE = LANE_COUNT[2:0] - 3'd1;

  reg       comparing;
  reg [2:0] lane;
  reg [4:0] index;
  reg       pixel_all_zero;

  always @(posedge clk) begin
    if (!reset_n) begin
      comparing <= 1'b0;
      lane <= 3'd0;
      index <= 5'd0;
      pixel_all_zero <= 1'b0;
    end else begin
      if (capture) begin
        comparing <= 1'b1;
        lane <= 3'd0;
      end else if (comparing) begin
        lane <= lane + 3'd1;
        if (lane == LAST_LANE)
          comparing <= 1'b0;
      end
      if (capture && first_round) begin
        index <= 5'd0;
        pixel_all_zero <= all_zero;
      end else if (comparing) begin
        index <= index + 5'd1;
      end
    end
  end

  // BEST SO FAR
  // Every cost is zero when all weights are, so forcing the centre in
  // keeps it against every later candidate.
  wire        best_clk;
  reg  [23:0] best_cost;
  reg  [4:0]  best_index;
  reg  [23:0] best_vector;
  reg  [23:0] cost;
  reg  [23:0] vector;
  wire        counted;
  wire        take;
  integer     position;

  always @(*) begin
    cost = round_costs[23:0];
    vector = round_vectors[23:0];
    for (position = 1; position < LANES; position = position + 1) begin
      if (lane == position[2:0]) begin
        cost = round_costs[24*position +: 24];
        vector = round_vectors[24*position +: 24];
      end
    end
  end

  assign counted = index < 5'd25;
  assign take = index == 5'd0 || cost < best_cost || (pixel_all_zero && index == 5'd12);

  wmf_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (comparing),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always @(posedge best_clk) begin
    if (counted && take) begin
      best_cost <= cost;
      best_index <= index;
      best_vector <= vector;
    end
  end

  assign final_result = {best_index, best_vector};

  // FINAL RESULT
  always @(posedge clk) begin
    if (!reset_n)
      final_valid <= 1'b0;
    else if (comparing && index == 5'd24)
      final_valid <= 1'b1;
    else if (final_taken)
      final_valid <= 1'b0;
  end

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
    if (checks_armed && reset_n && comparing && index == 5'd0)
      assert (!final_valid || final_taken)
        else $error("result of the previous pixel overwritten");
  end

endmodule
