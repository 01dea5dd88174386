// Weighted vector distance between a candidate and one neighbour.
module wmf_pair (
  input  wire        clk,
  input  wire [23:0] candidate,  // stage 0, vy in 23:12, vx in 11:0
  input  wire [23:0] neighbour,  // stage 0
  input  wire [5:0]  weight,     // stage 1
  output reg  [18:0] product     // stage 2
);

  // STAGE 1 DISTANCE
  wire signed [12:0] delta_x;
  wire signed [12:0] delta_y;
  wire        [11:0] magnitude_x;
  wire        [11:0] magnitude_y;
  reg         [12:0] distance;

  assign delta_x = {candidate[11], candidate[11:0]} - {neighbour[11], neighbour[11:0]};
  assign delta_y = {candidate[23], candidate[23:12]} - {neighbour[23], neighbour[23:12]};
  assign magnitude_x = delta_x[12] ? 12'd0 - delta_x[11:0] : delta_x[11:0];
  assign magnitude_y = delta_y[12] ? 12'd0 - delta_y[11:0] : delta_y[11:0];

  always @(posedge clk) begin
    distance <= {1'b0, magnitude_x} + {1'b0, magnitude_y};
  end

  // STAGE 2 PRODUCT
  always @(posedge clk) begin
    product <= distance * weight;
  end

endmodule
