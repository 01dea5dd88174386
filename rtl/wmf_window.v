// Column issue, frame sequencing, tile credits and column assembly.
module wmf_window (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // input side
  input  wire         head_valid,
  input  wire [32:0]  head_pixel,
  input  wire         head_frame_end,
  input  wire         input_busy,
  output wire         pop,
  output wire         accept,
  output wire         frame_open,

  // registers
  input  wire         commit_pending,
  input  wire         commit_busy,
  input  wire [10:0]  line_width,
  output wire         commit_start,
  output wire         commit_active,
  output wire         frame_active,

  // line buffers
  output wire         issue_read,
  output wire         issue_write,
  output wire         issue_parity,
  output wire [10:0]  issue_address,
  output wire [1:0]   issue_buffer,
  output wire [32:0]  write_pixel,
  input  wire [263:0] read_rows,

  // broadcast
  output reg          beat_valid,
  output reg  [164:0] beat_data,
  output reg  [59:0]  beat_slots,     // tile t in bits 5t+4 to 5t
  output reg  [11:0]  beat_last,
  input  wire [11:0]  col_credit,

  // collector
  output wire [10:0]  last_pair,
  output reg  [1:0]   results_due,
  output reg          frame_issued,
  input  wire         frame_sent
);

  localparam STREAM       = 3'd0;
  localparam FLUSH        = 3'd1;
  localparam DRAIN        = 3'd2;
  localparam COMMIT_START = 3'd3;
  localparam COMMIT_WAIT  = 3'd4;

  // FRAME STATE
  reg [2:0]  state;
  reg        frame_started;
  reg [10:0] width_last_pair;
  reg [11:0] column;
  reg        col_first;       // column 0
  reg        col_second;      // column 1
  reg        col_penult;      // column W-2
  reg        col_final;       // column W-1
  reg [1:0]  row_index;       // row mod 4, the buffer that the row is written to
  reg [2:0]  row_count;       // row number, held at 4
  reg        flush_second;    // second flush row, two rows past the last
  reg [1:0]  last_row;        // last row mod 4
  reg [11:0] tile_pointer;    // tile of the current column's pixel, one-hot
  reg [11:0] credits;
  reg [11:0] credit_return;

  wire streaming = state == STREAM;
  wire flushing = state == FLUSH;
  wire fill_row = streaming & (row_count[2:1] == 2'd0);

  assign last_pair = width_last_pair;
  assign accept = streaming & !(commit_pending & !frame_started);
  assign frame_open = streaming;
  assign commit_start = state == COMMIT_START;
  assign commit_active = commit_start | (state == COMMIT_WAIT);
  assign frame_active = frame_started | flushing | (state == DRAIN);

  // ISSUE
  // A column opens the windows of pixels 0 to 2 at column 0, of pixel
  // x + 2 up to column W-3, and none after.
  wire [11:0] tile_plus1 = {tile_pointer[10:0], tile_pointer[11]};
  wire [11:0] tile_plus2 = {tile_pointer[9:0], tile_pointer[11:10]};
  wire [11:0] open_first = tile_pointer | tile_plus1 | tile_plus2;
  wire [11:0] open_middle = (col_penult | col_final) ? 12'd0 : tile_plus2;
  wire [11:0] open_tiles = fill_row ? 12'd0 : (col_first ? open_first : open_middle);
  wire [11:0] available = credits | credit_return;
  wire        credit_ok = ~|(open_tiles & ~available);
  wire        issue = ((streaming & head_valid) | flushing) & credit_ok;

  assign pop = issue & streaming;
  assign issue_read = issue & !fill_row;
  assign issue_write = issue & streaming;
  assign issue_parity = column[0];
  assign issue_address = column[11:1];
  assign issue_buffer = row_index;

  // COLUMN POSITION
  wire [11:0] column_plus = column + 12'd1;
  wire        plus_is_penult = column_plus == {width_last_pair, 1'b0};
  wire [2:0]  row_count_plus = (row_count == 3'd4) ? 3'd4 : row_count + 3'd1;

  // SEQUENCE
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STREAM;
      frame_started <= 1'b0;
      column <= 12'd0;
      col_first <= 1'b1;
      col_second <= 1'b0;
      col_penult <= 1'b0;
      col_final <= 1'b0;
      row_index <= 2'd0;
      row_count <= 3'd0;
      flush_second <= 1'b0;
      last_row <= 2'd0;
      tile_pointer <= 12'd1;
    end else begin
      if (issue) begin
        column <= col_final ? 12'd0 : column_plus;
        col_first <= col_final;
        col_second <= col_first;
        col_penult <= !col_final & plus_is_penult;
        col_final <= col_penult;
        if (!fill_row) begin
          tile_pointer <= tile_plus1;
        end
      end

      case (state)
        STREAM: begin
          if (issue) begin
            frame_started <= 1'b1;
            if (col_final) begin
              if (head_frame_end) begin
                state <= FLUSH;
                last_row <= row_index;
                flush_second <= row_count == 3'd0;
                row_index <= (row_count == 3'd0) ? 2'd2 : row_index + 2'd1;
                row_count <= (row_count == 3'd0) ? 3'd2 : row_count_plus;
              end else begin
                row_index <= row_index + 2'd1;
                row_count <= row_count_plus;
              end
            end
          end else if (!frame_started & commit_pending & !input_busy) begin
            state <= COMMIT_START;
          end
        end

        FLUSH: begin
          if (issue & col_final) begin
            if (flush_second) begin
              state <= DRAIN;
            end else begin
              flush_second <= 1'b1;
              row_index <= row_index + 2'd1;
              row_count <= row_count_plus;
            end
          end
        end

        DRAIN: begin
          if (frame_sent) begin
            state <= commit_pending ? COMMIT_START : STREAM;
            frame_started <= 1'b0;
            row_index <= 2'd0;
            row_count <= 3'd0;
            flush_second <= 1'b0;
            tile_pointer <= 12'd1;
          end
        end

        COMMIT_START: begin
          state <= COMMIT_WAIT;
        end

        COMMIT_WAIT: begin
          if (!commit_busy) begin
            state <= commit_pending ? COMMIT_START : STREAM;
          end
        end

        default: begin
          state <= STREAM;
        end
      endcase
    end
  end

  // WORKING WIDTH
  always @(posedge clk) begin
    if (!rst_n) begin
      width_last_pair <= 11'd1919;
    end else if (commit_start) begin
      width_last_pair <= line_width - 11'd1;
    end
  end

  // CREDITS
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 12'hfff;
      credit_return <= 12'd0;
    end else begin
      credits <= available & ~(issue ? open_tiles : 12'd0);
      credit_return <= col_credit;
    end
  end

  // RESULT ACCOUNTING
  always @(posedge clk) begin
    if (!rst_n) begin
      results_due <= 2'd0;
      frame_issued <= 1'b0;
    end else begin
      if (issue & !fill_row) begin
        results_due <= col_final ? 2'd3 : ((col_first | col_second) ? 2'd0 : 2'd1);
      end else begin
        results_due <= 2'd0;
      end
      frame_issued <= issue & flushing & flush_second & col_final;
    end
  end

  // ROW SOURCES
  // Window row k takes row y - 4 + k, clamped to row 0 above the frame and
  // to the last row during the flush. Sources 0 to 3 are the line buffers,
  // source 4 the incoming pixel.
  reg [24:0] row_select;
  reg [2:0]  row_above;
  integer k;

  always @(*) begin
    for (k = 0; k < 5; k = k + 1) begin
      row_above = 3'd4 - k[2:0];
      if (row_count < row_above) begin
        row_select[5*k+:5] = 5'b00001;
      end else if (flushing & ((k == 4) | ((k == 3) & flush_second))) begin
        row_select[5*k+:5] = 5'b00001 << last_row;
      end else if (k == 4) begin
        row_select[5*k+:5] = 5'b10000;
      end else begin
        row_select[5*k+:5] = 5'b00001 << (row_index + k[1:0]);
      end
    end
  end

  // The parity of the column splits each buffer source in two, giving
  // nine sources a row: buffer b and parity p at 2b + p, the pixel at 8.
  reg [44:0] column_select;
  integer source;

  always @(*) begin
    for (k = 0; k < 5; k = k + 1) begin
      for (source = 0; source < 4; source = source + 1) begin
        column_select[9*k+2*source] = row_select[5*k+source] & !column[0];
        column_select[9*k+2*source+1] = row_select[5*k+source] & column[0];
      end
      column_select[9*k+8] = row_select[5*k+4];
    end
  end

  // ISSUE PIPELINE
  reg        beat_read;
  reg        beat_capture;
  reg        beat_assemble;
  reg [11:0] tile_read;
  reg [11:0] tile_capture;
  reg [11:0] tile_assemble;
  reg [3:0]  edge_read;
  reg [3:0]  edge_capture;
  reg [3:0]  edge_assemble;
  reg [44:0] select_read;
  reg [44:0] select_capture;
  reg [44:0] select_assemble;
  reg [32:0] pixel_read;
  reg [32:0] pixel_capture;
  reg [32:0] pixel_assemble;
  wire       pixel_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_read <= 1'b0;
      beat_capture <= 1'b0;
      beat_assemble <= 1'b0;
    end else begin
      beat_read <= issue & !fill_row;
      beat_capture <= beat_read;
      beat_assemble <= beat_capture;
    end
  end

  always @(posedge clk) begin
    tile_read <= tile_pointer;
    tile_capture <= tile_read;
    tile_assemble <= tile_capture;
    edge_read <= {col_final, col_penult, col_second, col_first};
    edge_capture <= edge_read;
    edge_assemble <= edge_capture;
    select_read <= column_select;
    select_capture <= select_read;
    select_assemble <= select_capture;
  end

  wmf_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always @(posedge pixel_clk) begin
    pixel_read <= head_pixel;
  end

  always @(posedge clk) begin
    pixel_capture <= pixel_read;
    pixel_assemble <= pixel_capture;
  end

  assign write_pixel = pixel_read;

  // COLUMN ASSEMBLY
  reg [164:0] column_data;
  integer row;

  always @(*) begin
    for (row = 0; row < 5; row = row + 1) begin
      column_data[33*row+:33] = {33{select_assemble[9*row+8]}} & pixel_assemble;
      for (source = 0; source < 8; source = source + 1) begin
        column_data[33*row+:33] = column_data[33*row+:33] | ({33{select_assemble[9*row+source]}} & read_rows[33*source+:33]);
      end
    end
  end

  // SLOT MASKS
  // Offset d is the pixel x + d that takes the column. At the borders one
  // pixel takes the column into several window columns.
  wire at_first = edge_assemble[0];
  wire at_second = edge_assemble[1];
  wire at_penult = edge_assemble[2];
  wire at_final = edge_assemble[3];

  wire [4:0] mask_minus2 = (at_first | at_second) ? 5'b00000 : 5'b10000;
  wire [4:0] mask_minus1 = at_first ? 5'b00000 : (at_final ? 5'b11000 : 5'b01000);
  wire [4:0] mask_centre = at_first ? 5'b00111 : (at_final ? 5'b11100 : 5'b00100);
  wire [4:0] mask_plus1 = at_final ? 5'b00000 : (at_first ? 5'b00011 : 5'b00010);
  wire [4:0] mask_plus2 = (at_final | at_penult) ? 5'b00000 : 5'b00001;

  reg [59:0] slots;
  reg [11:0] lasts;
  integer t;

  always @(*) begin
    for (t = 0; t < 12; t = t + 1) begin
      slots[5*t+:5] = ({5{tile_assemble[(t+2)%12]}} & mask_minus2)
                    | ({5{tile_assemble[(t+1)%12]}} & mask_minus1)
                    | ({5{tile_assemble[t]}} & mask_centre)
                    | ({5{tile_assemble[(t+11)%12]}} & mask_plus1)
                    | ({5{tile_assemble[(t+10)%12]}} & mask_plus2);
      lasts[t] = slots[5*t+4];
    end
  end

  // COLUMN REGISTER
  wire column_clk;

  wmf_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (beat_assemble),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always @(posedge column_clk) begin
    beat_data <= column_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_slots <= 60'd0;
      beat_last <= 12'd0;
    end else begin
      beat_valid <= beat_assemble;
      beat_slots <= beat_assemble ? slots : 60'd0;
      beat_last <= beat_assemble ? lasts : 12'd0;
    end
  end

endmodule
