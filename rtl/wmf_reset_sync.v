// Reset synchronizer, bypassed from the pin in test mode.
module wmf_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg stage1;
  reg stage2;

  // Both edges of the reset are taken synchronously, because no scan flop
  // of the kit has an asynchronous clear.
  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // The bypass term is one kit cell of its own. Synthesis cannot merge it
  // into the reset logic behind it, so with test_mode held at 0 its output
  // is a constant and the pin reaches the logic only through the two flops.
  // Written as a multiplexer, the bypass was folded into complex gates whose
  // outputs stay live under that constant, and the pin then reached the
  // port flops directly in functional mode.
  wire bypass;

  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (rst_n_in),
    .Y (bypass)
  );

  assign rst_n_out = bypass | (~test_mode & stage2);

endmodule
