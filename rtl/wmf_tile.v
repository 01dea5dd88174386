// Weighted-median tile that costs the 25 candidates of one window at a time.
module wmf_tile #(
  parameter LANES = 5
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [5:0]   scan_in,
  output wire [5:0]   scan_out,
  input  wire         col_valid,
  input  wire [164:0] col_data,
  input  wire [4:0]   col_slots,
  input  wire         col_last,
  output wire         col_credit,
  input  wire         cfg_valid,
  input  wire [6:0]   cfg_addr,
  input  wire [5:0]   cfg_data,
  output wire         res_valid,
  output wire [28:0]  res_data,
  input  wire         res_ack
);

  // SCAN
  // Scan chains are stitched after synthesis, and the tile has no
  // synchronizer for test_mode to bypass.
  assign scan_out = 6'd0;

  // INPUT FLOPS
  reg         reset_n;
  reg         beat_valid;
  reg [164:0] beat_data;
  reg [4:0]   beat_slots;
  reg         beat_last;
  reg         config_valid;
  reg [6:0]   config_address;
  reg [5:0]   config_data;
  reg         ack;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      config_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      beat_valid <= col_valid;
      config_valid <= cfg_valid;
      ack <= res_ack;
    end
  end

  always @(posedge clk) begin
    beat_data <= col_data;
    beat_slots <= col_slots;
    beat_last <= col_last;
    config_address <= cfg_addr;
    config_data <= cfg_data;
  end

  // WEIGHT UNIT
  wire        weigh_valid;
  wire [2:0]  weigh_column;
  wire [39:0] weigh_luma;
  wire [4:0]  weigh_occluded;
  wire [7:0]  centre_luma;
  wire        weight_valid;
  wire [2:0]  weight_column;
  wire [29:0] weights;
  wire        all_zero;

  wmf_weight u_weight (
    .clk             (clk),
    .scan_en         (scan_en),
    .config_valid    (config_valid),
    .config_address  (config_address),
    .config_data     (config_data),
    .column_valid    (weigh_valid),
    .column_index    (weigh_column),
    .column_luma     (weigh_luma),
    .column_occluded (weigh_occluded),
    .centre_luma     (centre_luma),
    .weight_valid    (weight_valid),
    .weight_column   (weight_column),
    .weights         (weights),
    .all_zero        (all_zero),
    .reset_n         (reset_n)
  );

  // WINDOW STORE
  wire                window_ready;
  wire                swap;
  wire [2:0]          issue_column;
  wire [3:0]          issue_round;
  wire [149:0]        column_operands;
  wire [24*LANES-1:0] candidates;
  wire                compute_all_zero;

  wmf_window_store #(
    .LANES (LANES)
  ) u_store (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_slots       (beat_slots),
    .beat_last        (beat_last),
    .weigh_valid      (weigh_valid),
    .weigh_column     (weigh_column),
    .weigh_luma       (weigh_luma),
    .weigh_occluded   (weigh_occluded),
    .centre_luma      (centre_luma),
    .weight_valid     (weight_valid),
    .weight_column    (weight_column),
    .weights          (weights),
    .all_zero         (all_zero),
    .window_ready     (window_ready),
    .swap             (swap),
    .issue_column     (issue_column),
    .issue_round      (issue_round),
    .column_operands  (column_operands),
    .candidates       (candidates),
    .compute_all_zero (compute_all_zero)
  );

  // SEQUENCER
  wire result_sent;
  wire costing;
  wire hold_enable;
  wire start;
  wire capture;
  wire first_round;

  wmf_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk          (clk),
    .reset_n      (reset_n),
    .window_ready (window_ready),
    .result_sent  (result_sent),
    .swap         (swap),
    .issue_column (issue_column),
    .issue_round  (issue_round),
    .costing      (costing),
    .hold_enable  (hold_enable),
    .start        (start),
    .capture      (capture),
    .first_round  (first_round)
  );

  // COLUMN OPERANDS
  // Neighbours are shared by every lane. Their weights meet the distances
  // at the multipliers one stage later, through a copy inside each lane.
  wire        operand_clk;
  reg [119:0] neighbours;
  reg [29:0]  issued_weights;

  wmf_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (costing),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always @(posedge operand_clk) begin
    neighbours <= column_operands[119:0];
    issued_weights <= column_operands[149:120];
  end

  // LANES
  wire [24*LANES-1:0] costs;
  wire [24*LANES-1:0] round_candidates;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      wmf_lane u_lane (
        .clk            (clk),
        .scan_en        (scan_en),
        .enable         (costing),
        .hold_enable    (hold_enable),
        .candidate      (candidates[24*lane +: 24]),
        .neighbours     (neighbours),
        .weights        (issued_weights),
        .start          (start),
        .cost           (costs[24*lane +: 24]),
        .candidate_held (round_candidates[24*lane +: 24])
      );
    end
  endgenerate

  // ARGMIN
  wire        final_valid;
  wire [28:0] final_result;
  wire        final_taken;

  wmf_argmin #(
    .LANES (LANES)
  ) u_argmin (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .capture      (capture),
    .first_round  (first_round),
    .all_zero     (compute_all_zero),
    .costs        (costs),
    .vectors      (round_candidates),
    .final_valid  (final_valid),
    .final_result (final_result),
    .final_taken  (final_taken)
  );

  // RESULT REGISTER AND TOKEN
  // The result register is the output flop itself. It takes the next
  // result only after the previous one has been sent, and both can happen
  // on one edge when the token is held.
  reg        token;
  reg        result_pending;
  reg        result_valid;
  reg [28:0] result_data;
  reg        credit;

  assign final_taken = final_valid && !result_pending;
  assign result_sent = token && (result_pending || final_valid);

  always @(posedge clk) begin
    if (!reset_n) begin
      token <= 1'b1;
      result_pending <= 1'b0;
      result_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      token <= (token && !result_sent) || ack;
      result_pending <= (result_pending || final_valid) && !token;
      result_valid <= result_sent;
      credit <= swap;
    end
  end

  always @(posedge clk) begin
    if (final_taken)
      result_data <= final_result;
  end

  assign col_credit = credit;
  assign res_valid = result_valid;
  assign res_data = result_data;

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

  // PROTOCOL CHECKS
  always @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!(ack && token))
        else $error("result acknowledged while the token is held");
      assert (!(config_valid && (costing || window_ready || weigh_valid)))
        else $error("configuration write while a window is open or costed");
    end
  end

endmodule
