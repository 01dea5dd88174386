// Line-buffer macro with its pin flops and read capture flops.
module wmf_sram_2048x39 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        read_request,
  input  wire        write_request,
  input  wire [10:0] address,
  input  wire [32:0] write_data,
  output wire [32:0] read_data
);

  // PIN FLOPS
  reg        enable;
  reg        write;
  reg [10:0] address_pin;
  reg [32:0] data_pin;
  reg [32:0] captured;
  wire       data_clk;
  wire [38:0] macro_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= read_request | write_request;
      write <= write_request;
    end
  end

  always @(posedge clk) begin
    address_pin <= address;
  end

  wmf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    data_pin <= write_data;
  end

  // MACRO
  // Bits 38:33 are written as 0 and never read.
  fakeram7_2048x39 u_macro (
    .rd_out  (macro_out),
    .addr_in (address_pin),
    .we_in   (write),
    .wd_in   ({6'd0, data_pin}),
    .clk     (clk),
    .ce_in   (enable)
  );

  // READ CAPTURE
  always @(posedge clk) begin
    captured <= macro_out[32:0];
  end

  assign read_data = captured;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_request && write_request));
    end
  end

endmodule
