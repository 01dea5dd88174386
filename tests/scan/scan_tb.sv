// Shift testbench that flushes a random pattern through every scan chain of a netlist.
`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam CHAINS = 4;
`else
  localparam CHAINS = 6;
`endif
  localparam CHECKED = 256;           // pattern bits compared at each output
  localparam PERIOD = 10.0;           // shift clock

  // CLOCK AND SCAN PORTS
  logic clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN
  // Functional inputs rest at 0. Shift mode holds scan_en and test_mode high,
  // and the ring clock runs in phase with the core clock.
`ifdef SCAN_TOP
  wmf_top dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .flow_in_valid     (1'b0),
    .flow_in_ready     (),
    .flow_in_data      (64'd0),
    .refined_out_valid (),
    .refined_out_ready (1'b0),
    .refined_out_data  (),
    .ring_clk          (clk),
    .ring_rst_n        (1'b1),
    .ring_in           (1'b0),
    .ring_out          (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`else
  wmf_tile dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .col_valid  (1'b0),
    .col_data   (165'd0),
    .col_slots  (5'd0),
    .col_last   (1'b0),
    .col_credit (),
    .cfg_valid  (1'b0),
    .cfg_addr   (7'd0),
    .cfg_data   (6'd0),
    .res_valid  (),
    .res_data   (),
    .res_ack    (1'b0)
  );
`endif

  // CHAIN LENGTHS
  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][];
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    int chains;
    int cycles;
    int seed;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "SCAN FAIL: +chains must give %0d chains", CHAINS);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      name = $sformatf("invert_%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        $fatal(1, "SCAN FAIL: no polarity for chain %0d", chain);
      invert[chain] = value[0];
      if (length[chain] + CHECKED > cycles)
        cycles = length[chain] + CHECKED;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // SHIFT
    // Bit c enters at the falling edge before rising edge c, so it reaches
    // the output after rising edge c + length - 1 and is read at the falling
    // edge that follows.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        if (index >= 0 && index < CHECKED) begin
          if (scan_out[chain] !== (sent[chain][index] ^ invert[chain])) begin
            if (errors[chain] == 0)
              first_error[chain] = cycle;
            errors[chain]++;
          end
        end
        sent[chain][cycle] = $urandom_range(1, 0);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // RESULT
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] != 0) begin
          $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                   chain, length[chain], errors[chain], CHECKED, first_error[chain]);
          failed++;
        end else begin
          $display("chain %0d: %0d flops, %0s, %0d bits arrived", chain, length[chain],
                   invert[chain] ? "inverting" : "not inverting", CHECKED);
        end
      end
      if (failed != 0)
        $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $display("SCAN PASS");
      $finish;
    end
  end

endmodule
