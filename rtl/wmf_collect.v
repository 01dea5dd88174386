// In-order result collection from the tiles, frame flags and the refined-out skid buffer.
module wmf_collect (
  input  wire         clk,
  input  wire         port_rst_n,
  input  wire         rst_n,
  input  wire         scan_en,

  // tiles
  input  wire [11:0]  res_valid,
  input  wire [347:0] res_data,      // tile t in bits 29t+28 to 29t
  output reg  [11:0]  res_ack,

  // window unit
  input  wire [10:0]  last_pair,
  input  wire [1:0]   results_due,
  input  wire         frame_issued,
  output reg          frame_sent,
  output reg          result_sent,
  output wire         result_stalled,

  // refined-out
  output reg          refined_out_valid,
  input  wire         refined_out_ready,
  output reg  [31:0]  refined_out_data
);

  // RESULT REGISTERS
  reg  [11:0] full;
  wire [28:0] result [0:11];

  genvar i;
  generate
    for (i = 0; i < 12; i = i + 1) begin : tile
      reg [28:0] held;
      wire       held_clk;

      wmf_clock_gate u_gate (
        .clk         (clk),
        .enable      (res_valid[i]),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
      );

      always @(posedge held_clk) begin
        held <= res_data[29*i+28:29*i];
      end

      assign result[i] = held;
    end
  endgenerate

  // TILE ORDER
  reg  [11:0] next_tile;
  reg         skid_valid;
  wire        take = |(full & next_tile) & !skid_valid;
  wire [11:0] taken_tile = take ? next_tile : 12'd0;

  reg [28:0] selected;
  integer t;

  always @(*) begin
    selected = 29'd0;
    for (t = 0; t < 12; t = t + 1) begin
      selected = selected | ({29{next_tile[t]}} & result[t]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      full <= 12'd0;
      res_ack <= 12'd0;
    end else begin
      full <= (full & ~taken_tile) | res_valid;
      res_ack <= taken_tile;
    end
  end

  // FRAME FLAGS
  reg        first;
  reg [11:0] line_count;
  reg        at_line_end;
  reg [7:0]  outstanding;
  reg        one_left;
  reg        issued_all;

  wire        frame_end = issued_all & one_left;
  wire [11:0] line_count_next = take ? (at_line_end ? 12'd0 : line_count + 12'd1) : line_count;
  wire [7:0]  outstanding_next = outstanding + {6'd0, results_due} - {7'd0, take};

  always @(posedge clk) begin
    if (!rst_n) begin
      next_tile <= 12'd1;
      first <= 1'b1;
      line_count <= 12'd0;
      at_line_end <= 1'b0;
      outstanding <= 8'd0;
      one_left <= 1'b0;
      issued_all <= 1'b0;
    end else begin
      if (take) begin
        next_tile <= frame_end ? 12'd1 : {next_tile[10:0], next_tile[11]};
        first <= frame_end;
      end
      line_count <= line_count_next;
      at_line_end <= line_count_next == {last_pair, 1'b1};
      outstanding <= outstanding_next;
      one_left <= outstanding_next == 8'd1;
      if (frame_issued) begin
        issued_all <= 1'b1;
      end else if (take & frame_end) begin
        issued_all <= 1'b0;
      end
    end
  end

  wire [31:0] packed_result = {selected[28:24], frame_end, at_line_end, first, selected[23:0]};

  // REFINED-OUT
  // Both next states are prepared from flops, so refined_out_ready only
  // selects between them at the output flops.
  reg  [31:0] skid_data;
  wire        valid_if_ready = skid_valid | take;
  wire        valid_if_stalled = refined_out_valid | take;
  wire [31:0] data_if_ready = skid_valid ? skid_data : packed_result;
  wire [31:0] data_if_stalled = refined_out_valid ? refined_out_data : packed_result;

  always @(posedge clk) begin
    if (!port_rst_n) begin
      refined_out_valid <= 1'b0;
    end else begin
      refined_out_valid <= refined_out_ready ? valid_if_ready : valid_if_stalled;
    end
  end

  always @(posedge clk) begin
    refined_out_data <= refined_out_ready ? data_if_ready : data_if_stalled;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !refined_out_ready & refined_out_valid & (skid_valid | take);
    end
  end

  always @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= packed_result;
    end
  end

  // SENT AND STALLED RESULTS
  // A stalled cycle is found from flops only, one cycle late, so that no
  // new path starts at refined_out_ready.
  reg valid_delayed;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_sent <= 1'b0;
      frame_sent <= 1'b0;
      valid_delayed <= 1'b0;
    end else begin
      result_sent <= refined_out_valid & refined_out_ready;
      frame_sent <= refined_out_valid & refined_out_ready & refined_out_data[26];
      valid_delayed <= refined_out_valid;
    end
  end

  assign result_stalled = valid_delayed & !result_sent;

endmodule
