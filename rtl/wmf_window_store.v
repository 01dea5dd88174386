// Capture and compute banks of the window, with the column schedule of the weight unit.
module wmf_window_store #(
  parameter LANES = 5
) (
  input  wire                clk,
  input  wire                reset_n,
  input  wire                scan_en,
  input  wire                beat_valid,
  input  wire [164:0]        beat_data,
  input  wire [4:0]          beat_slots,
  input  wire                beat_last,
  output wire                weigh_valid,
  output wire [2:0]          weigh_column,
  output wire [39:0]         weigh_luma,
  output wire [4:0]          weigh_occluded,
  output wire [7:0]          centre_luma,
  input  wire                weight_valid,
  input  wire [2:0]          weight_column,
  input  wire [29:0]         weights,
  input  wire                all_zero,
  output reg                 window_ready,
  input  wire                swap,
  input  wire [2:0]          issue_column,
  input  wire [3:0]          issue_round,
  output wire [149:0]        column_operands,   // vectors in 119:0, weights in 149:120
  output wire [24*LANES-1:0] candidates,
  output reg                 compute_all_zero
);

  // CAPTURE BANK
  wire [824:0] capture_pixels;
  wire [224:0] capture_guides;     // luma and occluded flag of every row
  wire [149:0] capture_weights;
  wire [44:0]  beat_guides;

  genvar column;
  genvar row;
  generate
    for (column = 0; column < 5; column = column + 1) begin : capture
      wire       pixel_clk;
      wire       weight_clk;
      reg [164:0] pixels;
      reg [29:0]  column_weights;

      wmf_clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (beat_valid && beat_slots[column]),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
      );

      always @(posedge pixel_clk) begin
        pixels <= beat_data;
      end

      wmf_clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (weight_valid && weight_column == column),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
      );

      always @(posedge weight_clk) begin
        column_weights <= weights;
      end

      assign capture_pixels[165*column +: 165] = pixels;

      for (row = 0; row < 5; row = row + 1) begin : guide
        assign capture_guides[45*column + 9*row +: 9] = pixels[33*row + 24 +: 9];
      end
      assign capture_weights[30*column +: 30] = column_weights;
    end
  endgenerate

  // COLUMN SCHEDULE
  // A column is weighed straight from the input flops while its beat is
  // being captured, which saves a cycle when the centre arrives last.
  reg  [4:0] captured;
  reg  [2:0] next_column;
  reg  [4:0] next_select;     // one-hot copy of next_column, 0 when done
  wire [4:0] arriving;
  wire [4:0] present;

  assign arriving = beat_valid ? beat_slots : 5'd0;
  assign present = captured | arriving;

  reg        column_present;
  reg [44:0] weigh_guides;
  integer    index;

  // The select is kept one-hot because it starts the longest path of the
  // weight unit.
  always @(*) begin
    column_present = 1'b0;
    weigh_guides = (next_select & arriving) != 5'd0 ? beat_guides : 45'd0;
    for (index = 0; index < 5; index = index + 1) begin
      if (next_select[index]) begin
        column_present = present[index];
        if (!arriving[index])
          weigh_guides = weigh_guides | capture_guides[45*index +: 45];
      end
    end
  end

  assign weigh_column = next_column;
  assign weigh_valid = column_present && present[2];

  generate
    for (row = 0; row < 5; row = row + 1) begin : weigh_row
      assign beat_guides[9*row +: 9] = beat_data[33*row + 24 +: 9];
      assign weigh_luma[8*row +: 8] = weigh_guides[9*row +: 8];
      assign weigh_occluded[row] = weigh_guides[9*row + 8];
    end
  endgenerate

  assign centre_luma = arriving[2] ? beat_data[97:90] : capture_pixels[427:420];

  always @(posedge clk) begin
    if (!reset_n) begin
      captured <= 5'd0;
      next_column <= 3'd0;
      next_select <= 5'd1;
      window_ready <= 1'b0;
    end else if (swap) begin
      captured <= 5'd0;
      next_column <= 3'd0;
      next_select <= 5'd1;
      window_ready <= 1'b0;
    end else begin
      captured <= present;
      if (weigh_valid) begin
        next_column <= next_column + 3'd1;
        next_select <= {next_select[3:0], 1'b0};
      end
      if (weight_valid && weight_column == 3'd4)
        window_ready <= 1'b1;
    end
  end

  // COMPUTE BANK
  wire        compute_clk;
  reg [599:0] compute_vectors;      // raster index k in 24k+23:24k
  reg [149:0] compute_weights;      // raster index k in 6k+5:6k

  wmf_clock_gate u_compute_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (compute_clk)
  );

  always @(posedge compute_clk) begin
    for (index = 0; index < 25; index = index + 1) begin
      compute_vectors[24*index +: 24] <= capture_pixels[165*(index % 5) + 33*(index / 5) +: 24];
      compute_weights[6*index +: 6] <= capture_weights[30*(index % 5) + 6*(index / 5) +: 6];
    end
    compute_all_zero <= all_zero;
  end

  // COLUMN OPERANDS
  reg [149:0] column_select;

  always @(*) begin
    column_select = 150'd0;
    for (index = 0; index < 5; index = index + 1) begin
      if (issue_column == index[2:0]) begin
        column_select[119:0] = {compute_vectors[24*(20 + index) +: 24],
                                compute_vectors[24*(15 + index) +: 24],
                                compute_vectors[24*(10 + index) +: 24],
                                compute_vectors[24*(5 + index) +: 24],
                                compute_vectors[24*index +: 24]};
        column_select[149:120] = {compute_weights[6*(20 + index) +: 6],
                                  compute_weights[6*(15 + index) +: 6],
                                  compute_weights[6*(10 + index) +: 6],
                                  compute_weights[6*(5 + index) +: 6],
                                  compute_weights[6*index +: 6]};
      end
    end
  end

  assign column_operands = column_select;

  // CANDIDATES
  // Candidates past 24 belong to idle lanes of the last round and read as 0.
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : candidate
      reg [23:0] vector;
      integer    round;

      always @(*) begin
        vector = 24'd0;
        for (round = 0; round * LANES + lane < 25; round = round + 1) begin
          if (issue_round == round[3:0])
            vector = compute_vectors[24*(round * LANES + lane) +: 24];
        end
      end

      assign candidates[24*lane +: 24] = vector;
    end
  endgenerate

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

  // BEAT CHECKS
  always @(posedge clk) begin
    if (checks_armed && reset_n && beat_valid && beat_slots != 5'd0) begin
      assert ((beat_slots & (~beat_slots + 5'd1)) == captured + 5'd1)
        else $error("beat slots out of order or window opened without the credit");
      assert (((beat_slots + (beat_slots & (~beat_slots + 5'd1))) & beat_slots) == 5'd0)
        else $error("beat slots not contiguous");
      assert (beat_last == beat_slots[4])
        else $error("last flag does not match slot 4");
    end
  end

endmodule
