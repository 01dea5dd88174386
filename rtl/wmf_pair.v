// Weighted vector distance between a candidate and one neighbour.
module wmf_pair (
  input  wire        clk,
  input  wire [23:0] candidate,  // stage 0, vy in 23:12, vx in 11:0
  input  wire [23:0] neighbour,  // stage 0
  input  wire [5:0]  weight,     // stage 2
  output reg  [18:0] product     // stage 4
);

  // STAGE 1 DIFFERENCES
  reg signed [12:0] delta_x;
  reg signed [12:0] delta_y;

  always @(posedge clk) begin
    delta_x <= {candidate[11], candidate[11:0]} - {neighbour[11], neighbour[11:0]};
    delta_y <= {candidate[23], candidate[23:12]} - {neighbour[23], neighbour[23:12]};
  end

  // STAGE 2 ABSOLUTE SUM
  wire [11:0] magnitude_x;
  wire [11:0] magnitude_y;
  reg  [12:0] distance;

  assign magnitude_x = delta_x[12] ? 12'd0 - delta_x[11:0] : delta_x[11:0];
  assign magnitude_y = delta_y[12] ? 12'd0 - delta_y[11:0] : delta_y[11:0];

  always @(posedge clk) begin
    distance <= {1'b0, magnitude_x} + {1'b0, magnitude_y};
  end

  // STAGE 3 PARTIAL PRODUCTS
  reg [15:0] partial_low;
  reg [15:0] partial_high;

  always @(posedge clk) begin
    partial_low <= distance * weight[2:0];
    partial_high <= distance * weight[5:3];
  end

  // STAGE 4 PRODUCT
  always @(posedge clk) begin
    product <= {3'd0, partial_low} + {partial_high, 3'd0};
  end

endmodule
