// Wrapping 32-bit event counter built from two 16-bit halves.
module wmf_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        event_in,
  output wire [31:0] count
);

  // The upper half steps on a registered flag that the lower half is all
  // ones, which keeps each carry chain to 16 bits and both halves in step.
  reg  [15:0] lower;
  reg  [15:0] upper;
  reg         lower_full;
  wire [15:0] lower_next = lower + {15'd0, event_in};

  always @(posedge clk) begin
    if (!rst_n) begin
      lower <= 16'd0;
      upper <= 16'd0;
      lower_full <= 1'b0;
    end else begin
      lower <= lower_next;
      upper <= upper + {15'd0, event_in & lower_full};
      lower_full <= lower_next == 16'hffff;
    end
  end

  assign count = {upper, lower};

endmodule
