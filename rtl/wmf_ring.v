// Serial configuration ring and its command crossing into the core clock.
module wmf_ring (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        test_mode,
  input  wire        ring_in,
  output wire        ring_out,

  input  wire        clk,
  input  wire        rst_n,
  output wire        access_valid,
  output wire        access_write,
  output wire [7:0]  access_address,
  output wire [15:0] access_data,
  input  wire [15:0] read_data
);

  localparam IDLE    = 2'd0;
  localparam RECEIVE = 2'd1;
  localparam REQUEST = 2'd2;
  localparam REPLY   = 2'd3;

  // RING RESET AND INPUT
  // ring_in is delayed by as many flops as the reset synchronizer, so a
  // start bit sampled on the first edge after release is still received.
  wire ring_reset_n;
  reg  ring_in_first;
  reg  ring_in_second;

  wmf_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  always @(posedge ring_clk) begin
    ring_in_first <= ring_in;
    ring_in_second <= ring_in_first;
  end

  // RECEIVER AND REPLY
  reg  [1:0]  state;
  reg  [4:0]  bit_count;
  reg  [24:0] command;        // write, address, data
  reg         request;
  reg  [16:0] reply;
  reg         out_bit;
  wire        acknowledge_seen;
  reg         acknowledge;
  reg  [15:0] reply_data;

  wmf_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      state <= IDLE;
      bit_count <= 5'd0;
      request <= 1'b0;
      out_bit <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          out_bit <= 1'b0;
          bit_count <= 5'd0;
          if (ring_in_second) begin
            state <= RECEIVE;
          end
        end

        RECEIVE: begin
          bit_count <= bit_count + 5'd1;
          if (bit_count == 5'd24) begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          bit_count <= 5'd0;
          if (!request & !acknowledge_seen) begin
            request <= 1'b1;
          end else if (request & acknowledge_seen) begin
            request <= 1'b0;
            state <= REPLY;
          end
        end

        // The reply's last bit leaves at a count of 16. IDLE sees ring_in
        // two flops late, so the state is held until the sample that
        // follows the master's last reply edge reaches it.
        default: begin
          out_bit <= reply[16];
          bit_count <= bit_count + 5'd1;
          if (bit_count == 5'd19) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The command is held while the request is high, and the reply while
  // the acknowledge is high, so neither needs a reset.
  always @(posedge ring_clk) begin
    if (state == RECEIVE) begin
      command <= {command[23:0], ring_in_second};
    end
  end

  always @(posedge ring_clk) begin
    if ((state == REQUEST) & request & acknowledge_seen) begin
      reply <= {1'b1, reply_data};
    end else if (state == REPLY) begin
      reply <= {reply[15:0], 1'b0};
    end
  end

  assign ring_out = out_bit;

  // CORE SIDE
  wire        request_seen;
  reg         decoding;
  reg         reading;
  reg         executing;
  reg  [24:0] core_command;

  wmf_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // The registers decode and read the held command for two cycles before
  // the access.
  wire start = request_seen & !acknowledge & !decoding & !reading & !executing;

  always @(posedge clk) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      reading <= 1'b0;
      executing <= 1'b0;
      // An acknowledged command keeps its acknowledge through a core reset
      // until the ring side drops the request, so its reply stays put and
      // it is not executed again. At power-up the request is low.
      acknowledge <= acknowledge & request_seen;
    end else begin
      decoding <= start;
      reading <= decoding;
      executing <= reading;
      if (executing) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      core_command <= command;
    end
  end

  always @(posedge clk) begin
    if (executing) begin
      reply_data <= core_command[24] ? 16'd0 : read_data;
    end
  end

  assign access_valid = executing;
  assign access_write = core_command[24];
  assign access_address = core_command[23:16];
  assign access_data = core_command[15:0];

endmodule
