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

  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
