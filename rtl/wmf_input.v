// Flow-in port flops, skid buffer with registered ready and line position.
module wmf_input (
  input  wire        clk,
  input  wire        port_rst_n,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flow_in_valid,
  output wire        flow_in_ready,
  input  wire [33:0] flow_in_data,
  input  wire        accept,          // window takes pixels
  input  wire        frame_open,      // window is not flushing, draining or committing
  input  wire [10:0] last_pair,       // working width in pairs, less one
  input  wire        pop,
  output wire        head_valid,
  output wire [32:0] head_pixel,
  output wire        head_frame_end,
  output wire        busy,
  output wire        pixel_taken,
  output wire        stall,
  output wire        misplaced_end
);

  // PORT FLOPS
  // Ready is held inverted so that the inverting flop of the kit drives
  // the pin with no gate after it, as the pin leaves about 210 ps inside.
  reg        not_ready;
  wire       ready = !not_ready;
  reg        pin_valid;
  reg [33:0] pin_data;
  reg        ready_seen;

  always @(posedge clk) begin
    pin_valid <= flow_in_valid;
    pin_data <= flow_in_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready;
    end
  end

  wire taken = pin_valid & ready_seen;

  assign flow_in_ready = ready;
  assign pixel_taken = taken;
  assign stall = pin_valid & !ready_seen;

  // LINE POSITION
  reg [11:0] line_count;
  reg        at_last;
  reg        at_second_last;

  wire [11:0] line_count_next = taken ? (at_last ? 12'd0 : line_count + 12'd1) : line_count;
  wire        frame_end = pin_data[33] & at_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      line_count <= 12'd0;
      at_last <= 1'b0;
      at_second_last <= 1'b0;
    end else begin
      line_count <= line_count_next;
      at_last <= line_count_next == {last_pair, 1'b1};
      at_second_last <= line_count_next == {last_pair, 1'b0};
    end
  end

  assign misplaced_end = taken & pin_data[33] & !at_last;

  // BUFFER
  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [2:0] occupancy;
  wire [33:0] entry_value [0:3];

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : slot
      reg [33:0] entry;
      wire       entry_clk;

      wmf_clock_gate u_gate (
        .clk         (clk),
        .enable      (taken & (write_pointer == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {frame_end, pin_data[32:0]};
      end

      assign entry_value[i] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      occupancy <= 3'd0;
    end else begin
      if (taken) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= occupancy + {2'd0, taken} - {2'd0, pop};
    end
  end

  assign head_valid = occupancy != 3'd0;
  assign head_pixel = entry_value[read_pointer][32:0];
  assign head_frame_end = entry_value[read_pointer][33];
  assign busy = ready | taken | head_valid;

  // READY
  // Ready is decided a cycle before the pixel it admits is seen, so it
  // drops for one cycle after a possible last pixel of a line and stays
  // low once that pixel shows an end of frame.
  reg closed;

  wire       closed_next = frame_open & (closed | (taken & frame_end));
  wire       next_is_last = taken ? at_second_last : at_last;
  wire [2:0] committed = occupancy + {2'd0, taken} + {2'd0, ready};
  wire       room = committed <= 3'd3;
  wire       ready_next = rst_n & accept & !closed_next & room & !(ready & next_is_last);

  always @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
    end else begin
      closed <= closed_next;
    end
  end

  always @(posedge clk) begin
    if (!port_rst_n) begin
      not_ready <= 1'b1;
    end else begin
      not_ready <= !ready_next;
    end
  end

endmodule
