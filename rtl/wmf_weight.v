// Neighbour weights of one window column from the working LUT copies.
module wmf_weight (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        config_valid,
  input  wire [6:0]  config_address,
  input  wire [5:0]  config_data,
  input  wire        column_valid,
  input  wire [2:0]  column_index,
  input  wire [39:0] column_luma,      // row 0 in 7:0
  input  wire [4:0]  column_occluded,
  input  wire [7:0]  centre_luma,
  output reg         weight_valid,
  output reg  [2:0]  weight_column,
  output wire [29:0] weights,          // row 0 in 5:0
  output wire        all_zero,
  input  wire        reset_n
);

  // RANGE LUT COPY
  wire [383:0] range_table;

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : range
      wire entry_clk;

      wmf_clock_gate u_gate (
        .clk         (clk),
        .enable      (config_valid && config_address == entry),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      reg [5:0] value;

      always @(posedge entry_clk) begin
        value <= config_data;
      end

      assign range_table[6*entry +: 6] = value;
    end
  endgenerate

  // SPATIAL LUT COPY
  wire [23:0] spatial_table;

  generate
    for (entry = 0; entry < 6; entry = entry + 1) begin : spatial
      wire entry_clk;

      wmf_clock_gate u_gate (
        .clk         (clk),
        .enable      (config_valid && config_address == 64 + entry),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      reg [3:0] value;

      always @(posedge entry_clk) begin
        value <= config_data[3:0];
      end

      assign spatial_table[4*entry +: 4] = value;
    end
  endgenerate

  // STAGE 1 RANGE LOOKUP
  reg [29:0] range_weight;
  reg [4:0]  occluded;

  genvar row;
  generate
    for (row = 0; row < 5; row = row + 1) begin : range_lookup
      wire [7:0] luma;
      wire [7:0] step;
      wire [5:0] clipped;

      assign luma = column_luma[8*row +: 8];
      assign step = luma > centre_luma ? luma - centre_luma : centre_luma - luma;
      assign clipped = step[7:6] != 2'd0 ? 6'd63 : step[5:0];

      always @(posedge clk) begin
        range_weight[6*row +: 6] <= range_table[6*clipped +: 6];
      end
    end
  endgenerate

  always @(posedge clk) begin
    occluded <= column_occluded;
    weight_column <= column_index;
  end

  always @(posedge clk) begin
    if (!reset_n)
      weight_valid <= 1'b0;
    else
      weight_valid <= column_valid;
  end

  // STAGE 2 SPATIAL PRODUCT
  // The rounded product is at most (63 * 15 + 8) >> 4 = 59, so the limit
  // of 63 never applies and is left out.
  function [2:0] distance_class;
    input [2:0] column;
    input [2:0] line;
    reg   [1:0] across;
    reg   [1:0] down;
    begin
      across = column > 3'd2 ? column[1:0] - 2'd2 : 2'd2 - column[1:0];
      down = line > 3'd2 ? line[1:0] - 2'd2 : 2'd2 - line[1:0];
      case ({across, down})
        4'b0000: distance_class = 3'd0;
        4'b0001: distance_class = 3'd1;
        4'b0100: distance_class = 3'd1;
        4'b0101: distance_class = 3'd2;
        4'b0010: distance_class = 3'd3;
        4'b1000: distance_class = 3'd3;
        4'b0110: distance_class = 3'd4;
        4'b1001: distance_class = 3'd4;
        default: distance_class = 3'd5;
      endcase
    end
  endfunction

  generate
    for (row = 0; row < 5; row = row + 1) begin : spatial_product
      wire [9:0] scaled;
      wire [5:0] rounded;

      wire [2:0] class_index;

      assign class_index = distance_class(weight_column, row);
      assign scaled = range_weight[6*row +: 6] * spatial_table[4*class_index +: 4];
      assign rounded = scaled[9:4] + {5'd0, scaled[3]};
      assign weights[6*row +: 6] = occluded[row] ? 6'd0 : rounded;
    end
  endgenerate

  // ALL-ZERO FLAG
  reg nonzero;

  always @(posedge clk) begin
    if (weight_valid)
      nonzero <= (weight_column != 3'd0 && nonzero) || weights != 30'd0;
  end

  assign all_zero = !nonzero;

endmodule
