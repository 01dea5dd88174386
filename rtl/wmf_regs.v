// Registers of record, control and status, counters and the LUT copy to the tiles.
module wmf_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // ring access
  input  wire        access_valid,
  input  wire        access_write,
  input  wire [7:0]  access_address,
  input  wire [15:0] access_data,
  output reg  [15:0] read_data,     // for the address held two cycles before

  // events
  input  wire        pixel_taken,
  input  wire        result_sent,
  input  wire        result_stalled,
  input  wire        frame_sent,
  input  wire        stall,
  input  wire        misplaced_end,
  input  wire        frame_active,

  // revision
  input  wire [15:0] revision,

  // commit
  input  wire        commit_start,
  input  wire        commit_active,
  output reg         commit_pending,
  output reg         commit_busy,
  output reg  [10:0] line_width,

  // LUT copy
  output reg         cfg_valid,
  output reg  [6:0]  cfg_address,
  output reg  [5:0]  cfg_data
);

  // DECODE
  reg hit_control;
  reg hit_width;
  reg hit_range;
  reg hit_spatial;

  always @(posedge clk) begin
    hit_control <= access_address == 8'h00;
    hit_width <= access_address == 8'h02;
    hit_range <= access_address[7:6] == 2'b01;
    hit_spatial <= (access_address[7:3] == 5'b10000) & (access_address[2:0] < 3'd6);
  end

  wire write = access_valid & access_write;
  wire write_control = write & hit_control;
  wire write_width = write & hit_width;
  wire write_range = write & hit_range;
  wire write_spatial = write & hit_spatial;
  wire commit_request = write_control & access_data[0];
  wire snapshot = write_control & access_data[1];
  wire clear_sticky = write_control & access_data[2];

  // REGISTERS OF RECORD
  reg  [5:0] range_lut [0:63];
  reg  [3:0] spatial_lut [0:5];
  wire       record_clk;
  integer    d;

  wmf_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (write_width | write_range | write_spatial | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  wire [10:0] width_clamped = (access_data < 16'd4) ? 11'd4
                            : (access_data > 16'd1920) ? 11'd1920
                            : access_data[10:0];

  always @(posedge record_clk) begin
    if (!rst_n) begin
      line_width <= 11'd1920;
    end else if (write_width) begin
      line_width <= width_clamped;
    end
  end

  always @(posedge record_clk) begin
    for (d = 0; d < 64; d = d + 1) begin
      if (!rst_n) begin
        range_lut[d] <= 6'd63 - d[5:0];
      end else if (write_range & (access_address[5:0] == d[5:0])) begin
        range_lut[d] <= access_data[5:0];
      end
    end
  end

  always @(posedge record_clk) begin
    if (!rst_n) begin
      spatial_lut[0] <= 4'd15;
      spatial_lut[1] <= 4'd12;
      spatial_lut[2] <= 4'd10;
      spatial_lut[3] <= 4'd7;
      spatial_lut[4] <= 4'd6;
      spatial_lut[5] <= 4'd4;
    end else begin
      for (d = 0; d < 6; d = d + 1) begin
        if (write_spatial & (access_address[2:0] == d[2:0])) begin
          spatial_lut[d] <= access_data[3:0];
        end
      end
    end
  end

  // CONTROL AND STATUS
  reg end_misplaced;

  always @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b1;
      end_misplaced <= 1'b0;
    end else begin
      commit_pending <= commit_request | (commit_pending & !commit_start);
      end_misplaced <= misplaced_end | (end_misplaced & !clear_sticky);
    end
  end

  // COUNTERS
  wire [31:0] pixels_in;
  wire [31:0] pixels_out;
  wire [31:0] frames;
  wire [31:0] stalls;
  wire [31:0] out_stalls;

  wmf_counter u_pixels_in (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (pixel_taken),
    .count    (pixels_in)
  );

  wmf_counter u_pixels_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (result_sent),
    .count    (pixels_out)
  );

  wmf_counter u_frames (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (frame_sent),
    .count    (frames)
  );

  wmf_counter u_stalls (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (stall),
    .count    (stalls)
  );

  wmf_counter u_out_stalls (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (result_stalled),
    .count    (out_stalls)
  );

  // SNAPSHOTS
  reg [31:0] pixels_in_snapshot;
  reg [31:0] pixels_out_snapshot;
  reg [31:0] frames_snapshot;
  reg [31:0] stalls_snapshot;
  reg [31:0] out_stalls_snapshot;
  wire       snapshot_clk;

  wmf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    if (!rst_n) begin
      pixels_in_snapshot <= 32'd0;
      pixels_out_snapshot <= 32'd0;
      frames_snapshot <= 32'd0;
      stalls_snapshot <= 32'd0;
      out_stalls_snapshot <= 32'd0;
    end else begin
      pixels_in_snapshot <= pixels_in;
      pixels_out_snapshot <= pixels_out;
      frames_snapshot <= frames;
      stalls_snapshot <= stalls;
      out_stalls_snapshot <= out_stalls;
    end
  end

  // READ
  reg [3:0]  spatial_read;
  reg [3:0]  spatial_copy;
  reg [5:0]  range_read;
  reg [15:0] other_read;
  reg        range_selected;

  always @(*) begin
    case (access_address[2:0])
      3'd0: spatial_read = spatial_lut[0];
      3'd1: spatial_read = spatial_lut[1];
      3'd2: spatial_read = spatial_lut[2];
      3'd3: spatial_read = spatial_lut[3];
      3'd4: spatial_read = spatial_lut[4];
      3'd5: spatial_read = spatial_lut[5];
      default: spatial_read = 4'd0;
    endcase
  end

  always @(*) begin
    other_read = 16'd0;
    case (access_address)
      8'h01: other_read = {13'd0, end_misplaced, frame_active, commit_pending | commit_active};
      8'h02: other_read = {5'd0, line_width};
      8'h03: other_read = revision;
      8'h04: other_read = pixels_in_snapshot[15:0];
      8'h05: other_read = pixels_in_snapshot[31:16];
      8'h06: other_read = pixels_out_snapshot[15:0];
      8'h07: other_read = pixels_out_snapshot[31:16];
      8'h08: other_read = frames_snapshot[15:0];
      8'h09: other_read = frames_snapshot[31:16];
      8'h0a: other_read = stalls_snapshot[15:0];
      8'h0b: other_read = stalls_snapshot[31:16];
      8'h0c: other_read = out_stalls_snapshot[15:0];
      8'h0d: other_read = out_stalls_snapshot[31:16];
      default: begin
        if (access_address[7:3] == 5'b10000) begin
          other_read = {12'd0, spatial_read};
        end
      end
    endcase
  end

  // The read is split over two cycles, as the held command allows.
  always @(posedge clk) begin
    range_read <= range_lut[access_address[5:0]];
    range_selected <= access_address[7:6] == 2'b01;
    read_data <= range_selected ? {10'd0, range_read} : other_read;
  end

  // LUT COPY
  // Entries are read from the registers of record as they are sent, 64
  // range entries and then 6 spatial ones, one a cycle.
  reg [6:0] copy_index;

  always @(*) begin
    case (copy_index[2:0])
      3'd0: spatial_copy = spatial_lut[0];
      3'd1: spatial_copy = spatial_lut[1];
      3'd2: spatial_copy = spatial_lut[2];
      3'd3: spatial_copy = spatial_lut[3];
      3'd4: spatial_copy = spatial_lut[4];
      3'd5: spatial_copy = spatial_lut[5];
      default: spatial_copy = 4'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      commit_busy <= 1'b0;
      copy_index <= 7'd0;
      cfg_valid <= 1'b0;
    end else begin
      if (commit_start) begin
        commit_busy <= 1'b1;
        copy_index <= 7'd0;
      end else if (commit_busy) begin
        commit_busy <= copy_index != 7'd69;
        copy_index <= copy_index + 7'd1;
      end
      cfg_valid <= commit_busy;
    end
  end

  always @(posedge clk) begin
    cfg_address <= copy_index;
    cfg_data <= copy_index[6] ? {2'd0, spatial_copy} : range_lut[copy_index[5:0]];
  end

endmodule
