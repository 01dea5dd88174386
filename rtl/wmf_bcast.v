// Two-stage broadcast of columns and LUT writes into the two horizontal channels.
module wmf_bcast (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // from the window unit and the registers
  input  wire         beat_valid,
  input  wire [164:0] beat_data,
  input  wire [59:0]  beat_slots,
  input  wire [11:0]  beat_last,
  input  wire         cfg_valid,
  input  wire [6:0]   cfg_address,
  input  wire [5:0]   cfg_data,

  // channel of tile rows 0 and 1 (tiles 0 to 5)
  output reg          upper_valid,
  output reg  [164:0] upper_data,
  output reg  [29:0]  upper_slots,
  output reg  [5:0]   upper_last,
  output reg          upper_cfg_valid,
  output reg  [6:0]   upper_cfg_address,
  output reg  [5:0]   upper_cfg_data,

  // channel of tile rows 2 and 3 (tiles 6 to 11)
  output reg          lower_valid,
  output reg  [164:0] lower_data,
  output reg  [29:0]  lower_slots,
  output reg  [5:0]   lower_last,
  output reg          lower_cfg_valid,
  output reg  [6:0]   lower_cfg_address,
  output reg  [5:0]   lower_cfg_data
);

  // STAGE ONE
  reg         valid;
  reg [164:0] data;
  reg [59:0]  slots;
  reg [11:0]  last;
  reg         config_valid;
  reg [6:0]   config_address;
  reg [5:0]   config_data;
  wire        data_clk;

  wmf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    data <= beat_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      slots <= 60'd0;
      last <= 12'd0;
      config_valid <= 1'b0;
    end else begin
      valid <= beat_valid;
      slots <= beat_slots;
      last <= beat_last;
      config_valid <= cfg_valid;
    end
  end

  always @(posedge clk) begin
    config_address <= cfg_address;
    config_data <= cfg_data;
  end

  // STAGE TWO
  wire upper_clk;
  wire lower_clk;

  wmf_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  wmf_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always @(posedge upper_clk) begin
    upper_data <= data;
  end

  always @(posedge lower_clk) begin
    lower_data <= data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
      upper_slots <= 30'd0;
      upper_last <= 6'd0;
      upper_cfg_valid <= 1'b0;
      lower_valid <= 1'b0;
      lower_slots <= 30'd0;
      lower_last <= 6'd0;
      lower_cfg_valid <= 1'b0;
    end else begin
      upper_valid <= valid;
      upper_slots <= slots[29:0];
      upper_last <= last[5:0];
      upper_cfg_valid <= config_valid;
      lower_valid <= valid;
      lower_slots <= slots[59:30];
      lower_last <= last[11:6];
      lower_cfg_valid <= config_valid;
    end
  end

  always @(posedge clk) begin
    upper_cfg_address <= config_address;
    upper_cfg_data <= config_data;
    lower_cfg_address <= config_address;
    lower_cfg_data <= config_data;
  end

endmodule
