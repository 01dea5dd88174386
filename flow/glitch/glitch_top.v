`timescale 1ns/1ps

module glitch_top;

  wmf_tile_tb bench ();

  reg [1023:0] vcd_file;
  integer from_edge;
  integer cycles;
  integer edges = 0;
  reg window_open = 1'b0;  // dumped, so the VCD carries its own window

  // PLUSARGS
  initial begin
    if (!$value$plusargs("glitch_vcd=%s", vcd_file) ||
        !$value$plusargs("glitch_from=%d", from_edge) ||
        !$value$plusargs("glitch_cycles=%d", cycles) || from_edge < 2 || cycles < 1) begin
      $display("GLITCH ERROR: give +glitch_vcd=FILE +glitch_from=N (2 or more) +glitch_cycles=M (1 or more)");
      $fatal(1, "glitch window");
    end
  end

  // WINDOW
  // The dump runs from one edge before the window to one edge after it,
  // so that the values before the first edge and at the closing edge are
  // in the VCD.
  always @(posedge bench.clk) begin
    edges = edges + 1;
    if (edges == from_edge - 1) begin
      $dumpfile(vcd_file);
      $dumpvars(1, bench.dut);
      $dumpvars(1, glitch_top.window_open);
    end
    if (edges == from_edge) begin
      window_open = 1'b1;
      $display("GLITCH WINDOW open at edge %0d, %t", edges, $realtime);
    end
    if (edges == from_edge + cycles) begin
      window_open = 1'b0;
      $display("GLITCH WINDOW closed at edge %0d, %t", edges, $realtime);
    end
    if (edges == from_edge + cycles + 1) begin
      $dumpoff;
      $dumpflush;
    end
  end

endmodule
