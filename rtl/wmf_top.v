// Weighted-median flow refiner: input, line buffers, window, broadcast, twelve tiles, collector and ring.
module wmf_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flow_in_valid,
  output wire        flow_in_ready,
  input  wire [63:0] flow_in_data,
  output wire        refined_out_valid,
  input  wire        refined_out_ready,
  output wire [31:0] refined_out_data,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in,
  output wire        ring_out,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // CORE RESETS
  // The port flops take the synchronized reset, the logic behind them one
  // flop later and the tiles one more, where each tile registers it again.
  wire port_rst_n;
  reg  logic_rst_n;
  reg  tile_rst_n;

  wmf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  always @(posedge clk) begin
    logic_rst_n <= port_rst_n;
    tile_rst_n <= logic_rst_n;
  end

  // INPUT
  wire        head_valid;
  wire [32:0] head_pixel;
  wire        head_frame_end;
  wire        input_busy;
  wire        pop;
  wire        accept;
  wire        frame_open;
  wire        pixel_taken;
  wire        stall;
  wire        misplaced_end;
  wire [10:0] last_pair;

  wmf_input u_input (
    .clk            (clk),
    .port_rst_n     (port_rst_n),
    .rst_n          (logic_rst_n),
    .scan_en        (scan_en),
    .flow_in_valid  (flow_in_valid),
    .flow_in_ready  (flow_in_ready),
    .flow_in_data   (flow_in_data[33:0]),
    .accept         (accept),
    .frame_open     (frame_open),
    .last_pair      (last_pair),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_pixel     (head_pixel),
    .head_frame_end (head_frame_end),
    .busy           (input_busy),
    .pixel_taken    (pixel_taken),
    .stall          (stall),
    .misplaced_end  (misplaced_end)
  );

  // WINDOW
  wire         commit_pending;
  wire         commit_busy;
  wire [10:0]  line_width;
  wire         commit_start;
  wire         commit_active;
  wire         frame_active;
  wire         issue_read;
  wire         issue_write;
  wire         issue_parity;
  wire [10:0]  issue_address;
  wire [1:0]   issue_buffer;
  wire [32:0]  write_pixel;
  wire [263:0] read_rows;
  wire         beat_valid;
  wire [164:0] beat_data;
  wire [59:0]  beat_slots;
  wire [11:0]  beat_last;
  wire [11:0]  col_credit;
  wire [1:0]   results_due;
  wire         frame_issued;
  wire         frame_sent;
  wire         result_sent;
  wire         result_stalled;

  wmf_window u_window (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_pixel     (head_pixel),
    .head_frame_end (head_frame_end),
    .input_busy     (input_busy),
    .pop            (pop),
    .accept         (accept),
    .frame_open     (frame_open),
    .commit_pending (commit_pending),
    .commit_busy    (commit_busy),
    .line_width     (line_width),
    .commit_start   (commit_start),
    .commit_active  (commit_active),
    .frame_active   (frame_active),
    .issue_read     (issue_read),
    .issue_write    (issue_write),
    .issue_parity   (issue_parity),
    .issue_address  (issue_address),
    .issue_buffer   (issue_buffer),
    .write_pixel    (write_pixel),
    .read_rows      (read_rows),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_slots     (beat_slots),
    .beat_last      (beat_last),
    .col_credit     (col_credit),
    .last_pair      (last_pair),
    .results_due    (results_due),
    .frame_issued   (frame_issued),
    .frame_sent     (frame_sent)
  );

  // LINE BUFFERS
  wmf_linebuf u_linebuf (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .scan_en       (scan_en),
    .issue_read    (issue_read),
    .issue_write   (issue_write),
    .issue_parity  (issue_parity),
    .issue_address (issue_address),
    .issue_buffer  (issue_buffer),
    .write_pixel   (write_pixel),
    .read_rows     (read_rows)
  );

  // BROADCAST
  wire         cfg_valid;
  wire [6:0]   cfg_address;
  wire [5:0]   cfg_data;
  wire         upper_valid;
  wire [164:0] upper_data;
  wire [29:0]  upper_slots;
  wire [5:0]   upper_last;
  wire         upper_cfg_valid;
  wire [6:0]   upper_cfg_address;
  wire [5:0]   upper_cfg_data;
  wire         lower_valid;
  wire [164:0] lower_data;
  wire [29:0]  lower_slots;
  wire [5:0]   lower_last;
  wire         lower_cfg_valid;
  wire [6:0]   lower_cfg_address;
  wire [5:0]   lower_cfg_data;

  wmf_bcast u_bcast (
    .clk               (clk),
    .rst_n             (logic_rst_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_slots        (beat_slots),
    .beat_last         (beat_last),
    .cfg_valid         (cfg_valid),
    .cfg_address       (cfg_address),
    .cfg_data          (cfg_data),
    .upper_valid       (upper_valid),
    .upper_data        (upper_data),
    .upper_slots       (upper_slots),
    .upper_last        (upper_last),
    .upper_cfg_valid   (upper_cfg_valid),
    .upper_cfg_address (upper_cfg_address),
    .upper_cfg_data    (upper_cfg_data),
    .lower_valid       (lower_valid),
    .lower_data        (lower_data),
    .lower_slots       (lower_slots),
    .lower_last        (lower_last),
    .lower_cfg_valid   (lower_cfg_valid),
    .lower_cfg_address (lower_cfg_address),
    .lower_cfg_data    (lower_cfg_data)
  );

  // TILES
  // Top chain k runs through the six chains of tiles 3k, 3k+1 and 3k+2 in
  // turn. Segment 6m+c of a top chain is chain c of its m-th tile.
  wire [11:0]  res_valid;
  wire [347:0] res_data;
  wire [11:0]  res_ack;
  wire [18:0]  chain [0:3];

  genvar t;
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : scan_chain
      assign chain[k][0] = scan_in[k];
      assign scan_out[k] = chain[k][18];
    end

    for (t = 0; t < 12; t = t + 1) begin : tile
      wire upper = t < 6;

      wmf_tile u_tile (
        .clk        (clk),
        .rst_n      (tile_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (chain[t/3][6*(t%3)+5:6*(t%3)]),
        .scan_out   (chain[t/3][6*(t%3)+6:6*(t%3)+1]),
        .col_valid  (upper ? upper_valid : lower_valid),
        .col_data   (upper ? upper_data : lower_data),
        .col_slots  (upper ? upper_slots[5*(t%6)+4:5*(t%6)] : lower_slots[5*(t%6)+4:5*(t%6)]),
        .col_last   (upper ? upper_last[t%6] : lower_last[t%6]),
        .col_credit (col_credit[t]),
        .cfg_valid  (upper ? upper_cfg_valid : lower_cfg_valid),
        .cfg_addr   (upper ? upper_cfg_address : lower_cfg_address),
        .cfg_data   (upper ? upper_cfg_data : lower_cfg_data),
        .res_valid  (res_valid[t]),
        .res_data   (res_data[29*t+28:29*t]),
        .res_ack    (res_ack[t])
      );
    end
  endgenerate

  // COLLECTOR
  wmf_collect u_collect (
    .clk               (clk),
    .port_rst_n        (port_rst_n),
    .rst_n             (logic_rst_n),
    .scan_en           (scan_en),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_ack           (res_ack),
    .last_pair         (last_pair),
    .results_due       (results_due),
    .frame_issued      (frame_issued),
    .frame_sent        (frame_sent),
    .result_sent       (result_sent),
    .result_stalled    (result_stalled),
    .refined_out_valid (refined_out_valid),
    .refined_out_ready (refined_out_ready),
    .refined_out_data  (refined_out_data)
  );

  // RING AND REGISTERS
  wire        access_valid;
  wire        access_write;
  wire [7:0]  access_address;
  wire [15:0] access_data;
  wire [15:0] read_data;

  wmf_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  // REVISION
  wire [15:0] revision;

  wmf_revision u_revision (
    .revision (revision)
  );

  wmf_regs u_regs (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data),
    .pixel_taken    (pixel_taken),
    .result_sent    (result_sent),
    .result_stalled (result_stalled),
    .frame_sent     (frame_sent),
    .stall          (stall),
    .misplaced_end  (misplaced_end),
    .frame_active   (frame_active),
    .revision       (revision),
    .commit_start   (commit_start),
    .commit_active  (commit_active),
    .commit_pending (commit_pending),
    .commit_busy    (commit_busy),
    .line_width     (line_width),
    .cfg_valid      (cfg_valid),
    .cfg_address    (cfg_address),
    .cfg_data       (cfg_data)
  );

endmodule
