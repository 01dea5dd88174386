`timescale 1ns/1ps

module wmf_top_tb;

  // CLOCKS
  realtime period_ns;
  logic    clk = 1'b0;
  logic    ring_clk = 1'b0;

  initial begin
    realtime high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.667;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts off the core clock's grid, so the edges drift.
  initial begin
    #3.217;
    forever #5 ring_clk = ~ring_clk;
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        flow_in_valid = 1'b0;
  wire         flow_in_ready;
  logic [63:0] flow_in_data = '0;
  wire         refined_out_valid;
  logic        refined_out_ready = 1'b0;
  wire  [31:0] refined_out_data;
  logic        ring_rst_n = 1'b0;
  logic        ring_in = 1'b0;
  wire         ring_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  wmf_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .flow_in_valid     (flow_in_valid),
    .flow_in_ready     (flow_in_ready),
    .flow_in_data      (flow_in_data),
    .refined_out_valid (refined_out_valid),
    .refined_out_ready (refined_out_ready),
    .refined_out_data  (refined_out_data),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // RUN STATE
  string  test_name;
  int     seed;
  int     errors = 0;
  int     planted_error = -1;            // result checked against a wrong bit 0
  longint cycle = 0;
  longint ring_cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // REGISTER MAP
  localparam logic [7:0] CONTROL    = 8'h00;
  localparam logic [7:0] STATUS     = 8'h01;
  localparam logic [7:0] LINE_WIDTH = 8'h02;
  localparam logic [7:0] REVISION   = 8'h03;
  localparam logic [7:0] PIXELS_IN  = 8'h04;
  localparam logic [7:0] PIXELS_OUT = 8'h06;
  localparam logic [7:0] FRAMES     = 8'h08;
  localparam logic [7:0] STALLS     = 8'h0A;
  localparam logic [7:0] OUT_STALLS = 8'h0C;
  localparam logic [7:0] RANGE_LUT  = 8'h40;
  localparam logic [7:0] SPATIAL    = 8'h80;

  localparam logic [15:0] REVISION_VALUE = 16'h2200;  // release 0x22, metal revision 0x00

  function automatic logic [15:0] reset_value(input int address);
    if (address == LINE_WIDTH)
      return 16'd1920;
    if (address == REVISION)
      return REVISION_VALUE;
    if (address >= RANGE_LUT && address < RANGE_LUT + 64)
      return 16'(63 - (address - RANGE_LUT));
    case (address)
      SPATIAL + 0: return 16'd15;
      SPATIAL + 1: return 16'd12;
      SPATIAL + 2: return 16'd10;
      SPATIAL + 3: return 16'd7;
      SPATIAL + 4: return 16'd6;
      SPATIAL + 5: return 16'd4;
      default:     return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] stored_width(input logic [15:0] value);
    if (value < 4)
      return 16'd4;
    if (value > 1920)
      return 16'd1920;
    return value;
  endfunction

  // Registers of record and the working set, as the bench expects them
  logic [15:0] record [0:255];
  logic [15:0] working [0:255];

  task automatic registers_to_reset();
    for (int a = 0; a < 256; a++) begin
      record[a] = reset_value(a);
      working[a] = reset_value(a);
    end
  endtask

  // CASE FILES
  // Cases can be appended, so one stream can cross from one case into the
  // next with the commit that the change needs.
  localparam int BEAT_LIMIT = 40000;
  localparam int FRAME_LIMIT = 16;

  logic [63:0] file_in [0:BEAT_LIMIT];
  logic [31:0] file_out [0:BEAT_LIMIT];
  logic [31:0] file_cfg [0:FRAME_LIMIT * 72];
  logic [63:0] in_beats [0:BEAT_LIMIT];
  logic [31:0] out_beats [0:BEAT_LIMIT];
  logic [15:0] frame_cfg [0:FRAME_LIMIT - 1][0:71];
  int          frame_count = 0;
  int          frame_first [0:FRAME_LIMIT];
  string       case_name;

  task automatic append_case(input string name);
    int frames;
    int next;
    file_in[0] = 'x;
    file_out[0] = 'x;
    file_cfg[0] = 'x;
    $readmemh({"tests/cases/top/", name, ".cfg.hex"}, file_cfg);
    $readmemh({"tests/cases/top/", name, ".in.hex"}, file_in);
    $readmemh({"tests/cases/top/", name, ".out.hex"}, file_out);
    if ($isunknown(file_cfg[0]) || file_cfg[0] == 0 || frame_count + file_cfg[0] > FRAME_LIMIT)
      $fatal(1, "case %s: configuration file missing or too long", name);
    if ($isunknown(file_in[0]) || $isunknown(file_out[0]) || file_in[0] != 64'(file_out[0]))
      $fatal(1, "case %s: beat files missing or of different lengths", name);
    frames = int'(file_cfg[0]);
    next = frame_count == 0 ? 1 : frame_first[frame_count];
    if (next + int'(file_in[0]) > BEAT_LIMIT)
      $fatal(1, "case %s: too many beats", name);
    for (int i = 1; i <= int'(file_in[0]); i++) begin
      in_beats[next + i - 1] = file_in[i];
      out_beats[next + i - 1] = file_out[i];
    end
    for (int f = 0; f < frames; f++) begin
      for (int j = 0; j < 72; j++)
        frame_cfg[frame_count][j] = 16'(file_cfg[1 + 72 * f + j]);
      frame_first[frame_count] = next;
      next += int'(frame_cfg[frame_count][0]);
      frame_count++;
    end
    frame_first[frame_count] = next;
    if (next - frame_first[frame_count - frames] != int'(file_in[0]))
      $fatal(1, "case %s: frames hold %0d beats, files %0d", name,
             next - frame_first[frame_count - frames], file_in[0]);
    case_name = case_name == "" ? name : {case_name, "+", name};
    $display("case %s: %0d frames, %0d beats", name, frames, file_in[0]);
  endtask

  task automatic load_case(input string name);
    keep_file_order();
    frame_count = 0;
    case_name = "";
    append_case(name);
  endtask

  function automatic logic [15:0] frame_value(input int frame, input int address);
    if (address == LINE_WIDTH)
      return frame_cfg[frame][1];
    if (address >= RANGE_LUT && address < RANGE_LUT + 64)
      return frame_cfg[frame][2 + address - RANGE_LUT];
    return frame_cfg[frame][66 + address - SPATIAL];
  endfunction

  function automatic int frame_width(input int frame);
    return 2 * int'(frame_cfg[frame][1]);
  endfunction

  // RING MASTER
  bit          ring_lock = 1'b0;
  bit          release_with_start = 1'b0;  // next command's start bit releases ring_rst_n
  bit          ring_listening = 1'b0;
  bit          ring_live = 1'b0;
  int          ring_crossing = 0;        // ring cycles from a command's last bit to its reply
  int          ring_reply_limit = 64;
  longint      ring_sent_cycle = 0;      // core cycle after a command's last bit
  longint      ring_reply_cycle = 0;     // core cycle of a reply's start bit

  task automatic ring_send(input bit write, input logic [7:0] address, input logic [15:0] data);
    logic [25:0] bits;
    bits = {1'b1, write, address, data};
    for (int i = 25; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in = bits[i];
      if (release_with_start) begin
        ring_rst_n = 1'b1;
        release_with_start = 1'b0;
      end
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    ring_sent_cycle = cycle;
  endtask

  task automatic ring_receive(output logic [15:0] data, output bit replied);
    int waited;
    replied = 1'b0;
    data = 'x;
    waited = 0;
    ring_listening = 1'b1;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (ring_out !== 1'b1 && waited < ring_reply_limit);
    if (ring_out === 1'b1) begin
      ring_crossing = waited;
      ring_reply_cycle = cycle;
      for (int i = 15; i >= 0; i--) begin
        @(posedge ring_clk);
        data[i] = ring_out;
      end
      replied = 1'b1;
    end
    ring_listening = 1'b0;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             output logic [15:0] reply);
    bit replied;
    while (ring_lock)
      @(negedge ring_clk);
    ring_lock = 1'b1;
    ring_send(write, address, data);
    ring_receive(reply, replied);
    ring_lock = 1'b0;
    if (!replied)
      fail($sformatf("no ring reply to the %s of 0x%02h", write ? "write" : "read", address));
    else if ($isunknown(reply))
      fail($sformatf("ring reply to 0x%02h is unknown", address));
    else if (write && reply != 0)
      fail($sformatf("ring write of 0x%02h replied %h", address, reply));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] reply;
    ring_access(1'b1, address, data, reply);
    if (address == LINE_WIDTH)
      record[address] = stored_width(data);
    else if (address >= RANGE_LUT && address < RANGE_LUT + 64)
      record[address] = data & 16'h3f;
    else if (address >= SPATIAL && address < SPATIAL + 6)
      record[address] = data & 16'hf;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_access(1'b0, address, 16'h0, value);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] want, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== want)
      fail($sformatf("%s: 0x%02h reads %h, want %h", what, address, value, want));
  endtask

  // CONFIGURATION
  // Every other write of a width at either end of the range, the first
  // included, goes out as a value that the register clamps to it.
  int          width_writes = 0;
  logic [15:0] above_range [4] = '{16'd1921, 16'd2047, 16'h0C00, 16'hFFFF};

  task automatic write_set(input int frame);
    int          address;
    logic [15:0] value;
    for (int i = 0; i < 71; i++) begin
      address = i == 0 ? LINE_WIDTH : i <= 64 ? RANGE_LUT + i - 1 : SPATIAL + i - 65;
      value = frame_value(frame, address);
      if (record[address] != value) begin
        if (address == LINE_WIDTH && (value == 4 || value == 1920)) begin
          width_writes++;
          if (width_writes % 2 == 1)
            value = value == 4 ? 16'(width_writes / 2 % 4) : above_range[width_writes / 2 % 4];
        end
        ring_write(8'(address), value);
      end
    end
  endtask

  // Writes the registers that differ from the frame's set and commits when
  // the working set differs.
  task automatic configure(input int frame);
    bit commit;
    int address;
    write_set(frame);
    commit = 1'b0;
    for (int i = 0; i < 71; i++) begin
      address = i == 0 ? LINE_WIDTH : i <= 64 ? RANGE_LUT + i - 1 : SPATIAL + i - 65;
      if (working[address] != frame_value(frame, address))
        commit = 1'b1;
    end
    if (commit) begin
      ring_write(CONTROL, 16'h0001);
      for (int a = 0; a < 256; a++)
        working[a] = record[a];
    end
  endtask

  // FLOW-IN DRIVER
  logic [31:0] in_expect = '0;           // result owed for the beat on the pins
  logic [31:0] in_other = '0;            // the same under the other set
  int          other_frame = -1;         // frame that gives in_other, when either set may apply
  int          in_frame = -1;            // -1 for beats no case describes
  bit          in_first = 1'b0;
  bit          in_last = 1'b0;
  int          gap_percent = 0;
  int          pause_frame = -1;         // frame held at its middle for the ring
  bit          pause_release = 1'b0;

  task automatic send_beat(input int index, input int frame, input bit first, input bit last);
    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      repeat ($urandom_range(4, 1)) begin
        @(negedge clk);
        flow_in_valid = 1'b0;
        flow_in_data = {$urandom, $urandom};
      end
    @(negedge clk);
    flow_in_valid = 1'b1;
    flow_in_data = in_beats[index];
    in_expect = out_beats[index];
    in_other = other_frame < 0 ? in_expect : out_beats[frame_first[other_frame] + index - frame_first[frame]];
    in_frame = frame;
    in_first = first;
    in_last = last;
    do
      @(posedge clk);
    while (flow_in_ready !== 1'b1);
  endtask

  task automatic send_frame(input int frame);
    int first;
    int last;
    first = frame_first[frame];
    last = frame_first[frame + 1] - 1;
    for (int i = first; i <= last; i++) begin
      if (frame == pause_frame && i == (first + last) / 2) begin
        @(negedge clk);
        flow_in_valid = 1'b0;
        while (!(pause_release))
          @(posedge clk);
      end
      send_beat(i, frame, i == first, i == last);
    end
  endtask

  task automatic drive_idle();
    @(negedge clk);
    flow_in_valid = 1'b0;
    in_frame = -1;
    in_first = 1'b0;
    in_last = 1'b0;
  endtask

  // REFINED-OUT SINK
  int stall_percent = 0;
  int stall_max = 1;
  int stall_left = 0;
  int eof_hold = 0;                      // cycles the last result of a frame waits
  bit sink_hold = 1'b0;
  bit eof_gate = 1'b0;                   // a frame's last result waits until this falls

  always @(negedge clk) begin
    if (sink_hold || !core_live)
      refined_out_ready = 1'b0;
    else if (eof_gate && refined_out_valid === 1'b1 && refined_out_data[26])
      refined_out_ready = 1'b0;
    else if (stall_left > 0) begin
      stall_left--;
      refined_out_ready = 1'b0;
    end else if (eof_hold > 0 && refined_out_valid === 1'b1 && refined_out_data[26]
                 && refined_out_ready) begin
      stall_left = eof_hold - 1;
      refined_out_ready = 1'b0;
    end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(stall_max) - 1;
      refined_out_ready = 1'b0;
    end else
      refined_out_ready = 1'b1;
  end

  // MONITOR
  logic [31:0] expected [$];
  logic [31:0] alternative [$];
  int     either_old = 0;                // results that tell the two sets apart
  int     either_new = 0;
  int     low_edges = 0;
  int     high_edges = 0;
  bit     core_live = 1'b0;
  bit     core_quiet = 1'b0;
  longint last_output_cycle = 0;

  // Counts since the last core reset, for the counter registers
  longint pixels_in = 0;
  longint pixels_out = 0;
  longint frames_out = 0;
  longint stall_cycles = 0;
  longint offered_cycles = 0;            // cycles with a result on refined-out

  // Frame accounting for the boundary rule and the measurements
  int     frames_started = 0;
  int     frames_in_done = 0;
  int     frames_out_done = 0;
  longint start_cycle [$];
  longint eof_cycle [$];
  longint eol_first [$];
  longint eol_last [$];
  int     eol_count [$];
  longint first_in_cycle = -1;
  int     results_checked = 0;

  // Counts after each of the last 512 edges, for a snapshot taken while
  // they move
  longint history [512][5];

  // Cycles from each core reset release to flow-in opening
  longint release_cycle = -1;
  int     opened [$];

  logic        last_out_valid = 1'b0;
  logic        last_out_ready = 1'b0;
  logic [31:0] last_out_data = '0;

  task automatic forget_frames();
    expected.delete();
    alternative.delete();
    frames_in_done = 0;
    frames_out_done = 0;
    pixels_in = 0;
    pixels_out = 0;
    frames_out = 0;
    stall_cycles = 0;
    offered_cycles = 0;
  endtask

  always @(posedge clk) begin
    cycle++;

    // Core reset as the pins show it. The port flops clear on the third
    // edge after the pin falls and stay clear until the third edge after
    // it rises, so transfers are allowed on the first three edges.
    if (rst_n !== 1'b1) begin
      if (high_edges > 0)
        low_edges = 0;
      low_edges++;
      high_edges = 0;
    end else if (high_edges < 1000)
      high_edges++;
    core_quiet = low_edges >= 4 && high_edges <= 3;
    if (rst_n !== 1'b1)
      release_cycle = -1;
    else if (high_edges == 1)
      release_cycle = cycle;
    if (release_cycle >= 0 && flow_in_ready === 1'b1) begin
      opened.push_back(int'(cycle - release_cycle));
      release_cycle = -1;
    end
    if (rst_n !== 1'b1 && low_edges == 4) begin
      forget_frames();
      core_live = 1'b1;
    end

    // Known outputs
    if (core_live) begin
      if ($isunknown(flow_in_ready))
        fail("flow_in_ready is unknown");
      if ($isunknown(refined_out_valid))
        fail("refined_out_valid is unknown");
      if (refined_out_valid === 1'b1 && $isunknown(refined_out_data))
        fail("refined_out_data is unknown with refined_out_valid");
    end

    if (core_quiet) begin
      if (flow_in_ready === 1'b1)
        fail("flow_in_ready is high during reset");
      if (refined_out_valid === 1'b1)
        fail("refined_out_valid is high during reset");
    end

    // Nothing is judged before reset has acted
    if (core_live)
      watch_ports();

    history[cycle % 512] = '{pixels_in, pixels_out, frames_out, stall_cycles, offered_cycles};
  end

  task automatic watch_ports();
    // Refined-out holds its offer, unless a core reset drops it
    if (rst_n === 1'b1 && !core_quiet && last_out_valid === 1'b1 && !last_out_ready) begin
      if (refined_out_valid !== 1'b1)
        fail("refined_out_valid fell before the result was taken");
      else if (refined_out_data !== last_out_data)
        fail("refined_out_data changed before the result was taken");
    end
    last_out_valid = refined_out_valid;
    last_out_ready = refined_out_ready;
    last_out_data = refined_out_data;

    // Flow-in transfers
    if (flow_in_valid && flow_in_ready === 1'b1 && !core_quiet) begin
      pixels_in++;
      if (first_in_cycle < 0)
        first_in_cycle = cycle;
      if (in_frame >= 0) begin
        expected.push_back(in_expect);
        alternative.push_back(in_other);
        if (in_first) begin
          if (frames_in_done != frames_out_done)
            fail("a frame's first pixel was taken before the previous frame's last result left");
          start_cycle.push_back(cycle);
          frames_started++;
        end
        if (in_last)
          frames_in_done++;
      end
    end
    if (flow_in_valid && flow_in_ready === 1'b0 && !core_quiet && rst_n === 1'b1)
      stall_cycles++;

    // Refined-out offers and transfers
    if (refined_out_valid === 1'b1 && !core_quiet)
      offered_cycles++;
    if (refined_out_valid === 1'b1 && refined_out_ready && !core_quiet) begin
      logic [31:0] want;
      logic [31:0] other;
      last_output_cycle = cycle;
      pixels_out++;
      if (expected.size() == 0)
        fail($sformatf("unexpected result %h", refined_out_data));
      else begin
        want = expected.pop_front();
        other = alternative.pop_front();
        if (results_checked == planted_error) begin
          want[0] = ~want[0];
          other[0] = ~other[0];
        end
        if (want == other) begin
          if (refined_out_data !== want)
            fail($sformatf("%s result %0d: got %h, want %h", case_name, results_checked,
                           refined_out_data, want));
        end else if (refined_out_data !== want && refined_out_data !== other)
          fail($sformatf("%s result %0d: got %h, want %h under the old set or %h under the new",
                         case_name, results_checked, refined_out_data, want, other));
        else begin
          if (refined_out_data === want)
            either_old++;
          else
            either_new++;
        end
      end
      results_checked++;
      if (refined_out_data[24]) begin
        eol_first.push_back(-1);
        eol_last.push_back(-1);
        eol_count.push_back(0);
      end
      if (refined_out_data[25] && eol_count.size() > 0) begin
        if (eol_first[$] < 0)
          eol_first[$] = cycle;
        eol_last[$] = cycle;
        eol_count[$] = eol_count[$] + 1;
      end
      if (refined_out_data[26]) begin
        eof_cycle.push_back(cycle);
        frames_out++;
        frames_out_done++;
      end
    end
    endtask

  // Port flops change only at their clock's edge
  realtime clk_rise = 0;
  realtime ring_rise = 0;
  always @(posedge clk)
    clk_rise = $realtime;
  always @(posedge ring_clk)
    ring_rise = $realtime;
  always @(flow_in_ready or refined_out_valid or refined_out_data)
    if (core_live && $realtime != clk_rise)
      fail("a refined-out or flow-in port flop changed away from a clk edge");
  always @(ring_out)
    if (ring_live && $realtime != ring_rise)
      fail("ring_out changed away from a ring_clk edge");

  // Ring side: ring_out known, and at rest outside replies and in reset
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_listened = 1'b0;

  // A reply's last bit is sampled on the edge at which the receiver stops
  // listening, so the rest check also looks at the flag from before it.
  always @(negedge ring_clk)
    ring_listened = ring_listening;
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n !== 1'b1) begin
      if (ring_high_edges > 0)
        ring_low_edges = 0;
      ring_low_edges++;
      ring_high_edges = 0;
    end else if (ring_high_edges < 1000)
      ring_high_edges++;
    if (ring_low_edges >= 4)
      ring_live = 1'b1;
    if (ring_live && $isunknown(ring_out))
      fail("ring_out is unknown");
    if (ring_rst_n !== 1'b1 && ring_low_edges >= 4 && ring_out === 1'b1)
      fail("ring_out is high during the ring reset");
    if (ring_live && ring_rst_n === 1'b1 && !ring_listening && !ring_listened && ring_out === 1'b1)
      fail($sformatf("ring_out is high outside a reply (ring cycle %0d)", ring_cycle));
  end

  // WAITS
  task automatic wait_outputs(input int limit);
    longint start;
    start = cycle;
    while (expected.size() != 0 || frames_out_done < frames_in_done) begin
      @(posedge clk);
      if (cycle - last_output_cycle > limit && cycle - start > limit) begin
        fail($sformatf("%s: %0d results missing", case_name, expected.size()));
        expected.delete();
        alternative.delete();
        break;
      end
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // STREAMING
  // Frame f + 1 is configured once frame f has started, which is the
  // earliest point at which its commit cannot reach frame f.
  int  config_ready = -1;
  bit  read_during_frame = 1'b0;
  bit  hold_config = 1'b0;               // the run keeps the ring to itself

  // Frames are streamed in the order of frame_order, which by default is
  // the order of the files. Frames are independent of each other, so a run
  // may regroup them to save ring writes.
  int frame_order [0:FRAME_LIMIT - 1];

  task automatic keep_file_order();
    for (int f = 0; f < FRAME_LIMIT; f++)
      frame_order[f] = f;
  endtask

  // Frames with the same LUT set follow each other, keeping file order
  // otherwise.
  task automatic group_by_tables();
    bit placed [0:FRAME_LIMIT - 1];
    bit same;
    int next;
    next = 0;
    for (int f = 0; f < frame_count; f++)
      placed[f] = 1'b0;
    for (int f = 0; f < frame_count; f++)
      if (!placed[f])
        for (int g = f; g < frame_count; g++) begin
          same = 1'b1;
          for (int j = 2; j < 72; j++)
            if (frame_cfg[g][j] != frame_cfg[f][j])
              same = 1'b0;
          if (same && !placed[g]) begin
            placed[g] = 1'b1;
            frame_order[next] = g;
            next++;
          end
        end
  endtask

  task automatic stream_frames(input int first, input int count);
    int base;
    base = frames_started;
    config_ready = first - 1;
    pause_release = 1'b0;
    fork
      begin
        for (int p = first; p < first + count; p++) begin
          if (p > first)
            while (!(frames_started - base > p - 1 - first))
              @(posedge clk);
          if (!hold_config)
            configure(frame_order[p]);
          if (read_during_frame && frame_order[p] == pause_frame + 1)
            reads_in_paused_frame(frame_order[p]);
          config_ready = p;
          if (frame_order[p] == pause_frame + 1)
            pause_release = 1'b1;
        end
      end
      begin
        for (int p = first; p < first + count; p++) begin
          if (config_ready < p) begin
            drive_idle();
            while (!(config_ready >= p))
              @(posedge clk);
          end
          send_frame(frame_order[p]);
        end
        drive_idle();
      end
    join
    wait_outputs(4000);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    stream_frames(0, frame_count);
  endtask

  // Reads while a frame is held at its middle: the commit waits and the
  // registers of record already show the new set.
  task automatic reads_in_paused_frame(input int next);
    ring_expect(STATUS, 16'h0003, "status during a frame with a commit pending");
    ring_expect(LINE_WIDTH, frame_value(next, LINE_WIDTH), "line width of record during a frame");
    ring_expect(RANGE_LUT + 8'd17, frame_value(next, RANGE_LUT + 17), "range entry of record during a frame");
    ring_expect(SPATIAL + 8'd5, frame_value(next, SPATIAL + 5), "spatial entry of record during a frame");
  endtask

  // RESETS
  task automatic wait_core_out_of_reset();
    while (!(rst_n === 1'b1 && high_edges > 3))
      @(posedge clk);
  endtask

  // WORKLOAD
  // Range entries that the ring run does not read
  int workload_probe [$];

  initial
    for (int d = 0; d < 64; d++)
      if (!(d inside {0, 1, 2, 4, 8, 16, 21, 32, 42, 63}))
        workload_probe.push_back(d);

  // A snapshot while every count moves must match the bench's counts
  // after a single edge between the command's last bit and its reply. The
  // counters may lag the ports by a few cycles, so each is matched on its
  // own and their edges must lie within slack cycles. OUT_STALLS is matched
  // as PIXELS_OUT + OUT_STALLS against the cycles with a result offered,
  // which ties it to the lag of PIXELS_OUT.
  task automatic check_moving_counters(input string when, input int slack,
                                       output logic [31:0] out_stalls);
    logic [15:0] value [10];
    longint      snapshot [5];
    longint      seen [512][5];
    longint      sent;
    longint      replied;
    longint      first [5];
    longint      last [5];
    longint      latest_first;
    longint      earliest_last;
    longint      count;
    string       names [5] = '{"PIXELS_IN", "PIXELS_OUT", "FRAMES", "STALLS", "PIXELS_OUT + OUT_STALLS"};

    out_stalls = 'x;
    ring_write(CONTROL, 16'h0002);
    sent = ring_sent_cycle;
    replied = ring_reply_cycle;
    if (replied - sent + 8 > 500) begin
      fail($sformatf("%s: snapshot took %0d cycles to reply", when, replied - sent));
      return;
    end
    seen = history;
    for (int r = 0; r < 10; r++)
      ring_read(PIXELS_IN + 8'(r), value[r]);
    for (int k = 0; k < 4; k++)
      snapshot[k] = {value[2 * k + 1], value[2 * k]};
    out_stalls = {value[9], value[8]};
    snapshot[4] = snapshot[1] + out_stalls;

    latest_first = 0;
    earliest_last = replied + 8;
    for (int k = 0; k < 5; k++) begin
      first[k] = -1;
      last[k] = -1;
      for (longint c = sent - 4; c <= replied + 4; c++)
        if (seen[c % 512][k] == snapshot[k]) begin
          if (first[k] < 0)
            first[k] = c;
          last[k] = c;
        end
      count = seen[replied % 512][k];
      if (first[k] < 0)
        fail($sformatf("%s: %s snapshot %0d, the bench counted %0d to %0d", when, names[k],
                       snapshot[k], seen[(sent - 4) % 512][k], count));
      if (first[k] > latest_first)
        latest_first = first[k];
      if (last[k] < earliest_last)
        earliest_last = last[k];
    end
    if (latest_first - earliest_last > slack)
      fail($sformatf("%s: the snapshot's counts match edges %0d cycles apart", when,
                     latest_first - earliest_last));
    if (snapshot[3] == 0)
      fail($sformatf("%s: STALLS is 0 with the source held off", when));
    $display("%s: snapshot of %0d pixels in, %0d out, %0d frames, %0d stalls, %0d output stalls", when,
             snapshot[0], snapshot[1], snapshot[2], snapshot[3], out_stalls);
  endtask

  task automatic run_workload();
    real    line_time [2];
    real    overhead [2];
    bit     measured [2];
    real    turnaround;
    real    mix_cycles;
    real    rate;
    int     width;
    int     lines;
    int     slot;
    logic [31:0] out_stalls;

    load_case("workload");
    fork
      stream_frames(0, frame_count);
      begin
        while (!(config_ready >= frame_count - 1))
          @(posedge clk);
        foreach (workload_probe[i])
          ring_expect(RANGE_LUT + 8'(workload_probe[i]), record[RANGE_LUT + workload_probe[i]],
                      "range entry during the workload");
        while (!(frames_started >= frame_count))
          @(posedge clk);
        check_moving_counters("during the last workload frame", 4, out_stalls);
      end
    join

    if (eof_cycle.size() != frame_count || start_cycle.size() != frame_count) begin
      fail("workload frames were not all seen");
      return;
    end
    turnaround = real'(start_cycle[1] - eof_cycle[0]);
    measured[0] = 1'b0;
    measured[1] = 1'b0;
    for (int f = 0; f < frame_count; f++) begin
      real line;
      real period;
      width = frame_width(f);
      lines = eol_count[f];
      slot = width == 3840 ? 0 : 1;
      line = lines > 1 ? real'(eol_last[f] - eol_first[f]) / (lines - 1) : 0.0;
      period = real'(eof_cycle[f] - start_cycle[f]) + turnaround;
      $display("workload frame %0d: %0d x %0d, line %0.1f cycles, frame %0.0f cycles, overhead %0.0f cycles",
               f, width, lines, line, period, period - lines * line);

      // The credit loop must keep twelve tiles busy
      sustained_rate : assert (line * 12.0 <= width * 25.0 + 12.0 * 4.0)
      else fail($sformatf("line of %0d pixels takes %0.1f cycles, want %0.1f", width, line, width * 25.0 / 12.0));

      if (!measured[slot] || period - lines * line > overhead[slot]) begin
        line_time[slot] = line;
        overhead[slot] = period - lines * line;
      end
      measured[slot] = 1'b1;
    end
    if (!measured[0] || !measured[1]) begin
      fail("workload needs frames of 3840 and 1920 pixels");
      return;
    end

    mix_cycles = 2160.0 * line_time[0] + overhead[0] + 6.0 * (1280.0 * line_time[1] + overhead[1]);
    rate = 23040000.0 / (mix_cycles * period_ns) * 1000.0;
    $display("workload: turnaround %0.0f cycles, camera mix %0.0f cycles", turnaround, mix_cycles);
    $display("FIGURE mpx_per_s %0.1f", rate);
    $display("FIGURE cycles %0d", last_output_cycle - first_in_cycle + 1);
  endtask

  // RING RUN
  task automatic check_counters(input string when);
    ring_expect(PIXELS_IN, 16'(pixels_in), {when, ": PIXELS_IN low"});
    ring_expect(PIXELS_IN + 8'd1, 16'(pixels_in >> 16), {when, ": PIXELS_IN high"});
    ring_expect(PIXELS_OUT, 16'(pixels_out), {when, ": PIXELS_OUT low"});
    ring_expect(PIXELS_OUT + 8'd1, 16'(pixels_out >> 16), {when, ": PIXELS_OUT high"});
    ring_expect(FRAMES, 16'(frames_out), {when, ": FRAMES low"});
    ring_expect(FRAMES + 8'd1, 16'(frames_out >> 16), {when, ": FRAMES high"});
    ring_expect(STALLS, 16'(stall_cycles), {when, ": STALLS low"});
    ring_expect(STALLS + 8'd1, 16'(stall_cycles >> 16), {when, ": STALLS high"});

    // PIXELS_OUT + OUT_STALLS is every cycle with a result offered
    ring_expect(OUT_STALLS, 16'(offered_cycles - pixels_out), {when, ": OUT_STALLS low"});
    ring_expect(OUT_STALLS + 8'd1, 16'((offered_cycles - pixels_out) >> 16), {when, ": OUT_STALLS high"});
  endtask

  int range_probe [10] = '{0, 1, 2, 4, 8, 16, 21, 32, 42, 63};

  // BIT AT THE END OF A REPLY
  // Edges count from k, the edge that samples the reply's start bit. The
  // first REVISION read is answered with ring_in at 1 on edge k + stray
  // only, and the second read's start bit is sampled on edge k + 17 + gap.
  // The receiver takes no bits up to edge k + 16, so the second read is
  // answered as usual and nothing follows it.
  task automatic reply_tail_bit(input int stray, input int gap);
    logic [15:0] value;
    int          waited;
    int          crossing;
    bit          replied;
    string       where;

    where = $sformatf("ring_in 1 at reply edge k+%0d, next start at k+%0d", stray, 17 + gap);
    while (ring_lock)
      @(negedge ring_clk);
    ring_lock = 1'b1;
    ring_send(1'b0, REVISION, 16'h0000);

    // First reply with the 1 under it
    ring_listening = 1'b1;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (ring_out !== 1'b1 && waited < ring_reply_limit);
    crossing = waited;
    if (ring_out !== 1'b1) begin
      fail($sformatf("%s: no reply to the first REVISION read", where));
      ring_listening = 1'b0;
      ring_lock = 1'b0;
      return;
    end
    for (int i = 1; i <= 16; i++) begin
      @(negedge ring_clk);
      ring_in = i == stray;
      @(posedge ring_clk);
      value[16 - i] = ring_out;
    end
    ring_listening = 1'b0;
    if (value !== REVISION_VALUE)
      fail($sformatf("%s: first REVISION read returned %h, want %h", where, value, REVISION_VALUE));

    // Second read
    if (gap > 0) begin
      @(negedge ring_clk);
      ring_in = 1'b0;
      repeat (gap - 1) @(negedge ring_clk);
    end
    ring_send(1'b0, REVISION, 16'h0000);
    ring_receive(value, replied);
    if (!replied)
      fail($sformatf("%s: no reply to the second REVISION read", where));
    else if (value !== REVISION_VALUE)
      fail($sformatf("%s: second REVISION read returned %h, want %h", where, value, REVISION_VALUE));
    // One edge either way for the clocks' phase
    else if (ring_crossing > crossing + 1 || ring_crossing < crossing - 1)
      fail($sformatf("%s: second REVISION read replied after %0d edges, the first after %0d", where,
                     ring_crossing, crossing));

    // Nothing more on ring_out
    replied = 1'b0;
    ring_listening = 1'b1;
    repeat (32) begin
      @(posedge ring_clk);
      if (ring_out !== 1'b0)
        replied = 1'b1;
    end
    ring_listening = 1'b0;
    ring_lock = 1'b0;
    if (replied)
      fail($sformatf("%s: ring_out rose after the second REVISION read", where));
  endtask

  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] reply;
    longint      in_then;
    longint      frames_then;
    int          base;
    bit          replied;

    // Reset values
    core_cycles(200);
    ring_expect(CONTROL, 16'h0000, "CONTROL after reset");
    ring_expect(STATUS, 16'h0000, "STATUS after the reset commit");
    ring_expect(LINE_WIDTH, 16'd1920, "LINE_WIDTH after reset");
    ring_expect(REVISION, REVISION_VALUE, "REVISION after reset");
    for (int a = PIXELS_IN; a <= OUT_STALLS + 1; a++)
      ring_expect(8'(a), 16'h0000, "counter snapshot after reset");
    // Range entries on every address bit and both ends, all spatial entries
    foreach (range_probe[i])
      ring_expect(RANGE_LUT + 8'(range_probe[i]), reset_value(RANGE_LUT + range_probe[i]), "range entry after reset");
    for (int a = SPATIAL; a < SPATIAL + 6; a++)
      ring_expect(8'(a), reset_value(a), "spatial entry after reset");

    // Unused addresses read as 0 and ignore writes, also where one
    // address bit more or less would hit a register
    ring_expect(8'h0E, 16'h0000, "unused address");
    ring_expect(8'h13, 16'h0000, "unused address");
    ring_expect(8'h3F, 16'h0000, "unused address");
    ring_expect(8'h86, 16'h0000, "unused address");
    ring_expect(8'hBF, 16'h0000, "unused address");
    ring_expect(8'hFF, 16'h0000, "unused address");
    ring_write(REVISION, 16'hFFFF);
    ring_write(8'h12, 16'h0123);
    ring_write(8'hC2, 16'h002A);
    ring_write(8'h8D, 16'h0003);
    ring_expect(REVISION, REVISION_VALUE, "REVISION after a write of FFFF");
    ring_expect(8'hC2, 16'h0000, "unused address after a write");
    ring_expect(LINE_WIDTH, 16'd1920, "LINE_WIDTH after writes to unused addresses");
    ring_expect(RANGE_LUT + 8'd2, reset_value(RANGE_LUT + 2), "range entry after writes to unused addresses");
    ring_expect(SPATIAL + 8'd2, reset_value(SPATIAL + 2), "spatial entry after writes to unused addresses");
    ring_expect(SPATIAL + 8'd5, reset_value(SPATIAL + 5), "spatial entry after writes to unused addresses");

    // Read-only registers ignore writes
    ring_write(STATUS, 16'h0007);
    ring_expect(STATUS, 16'h0000, "STATUS after a write");
    ring_write(PIXELS_IN, 16'h5555);
    ring_expect(PIXELS_IN, 16'h0000, "PIXELS_IN after a write");
    ring_write(OUT_STALLS + 8'd1, 16'hAAAA);
    ring_expect(OUT_STALLS + 8'd1, 16'h0000, "OUT_STALLS high after a write");
    ring_write(REVISION, ~REVISION_VALUE);
    ring_expect(REVISION, REVISION_VALUE, "REVISION after a write of its complement");

    // Line width clamping
    ring_write(LINE_WIDTH, 16'd0);
    ring_expect(LINE_WIDTH, 16'd4, "LINE_WIDTH written 0");
    ring_write(LINE_WIDTH, 16'd3);
    ring_expect(LINE_WIDTH, 16'd4, "LINE_WIDTH written 3");
    ring_write(LINE_WIDTH, 16'd5);
    ring_expect(LINE_WIDTH, 16'd5, "LINE_WIDTH written 5");
    ring_write(LINE_WIDTH, 16'd1921);
    ring_expect(LINE_WIDTH, 16'd1920, "LINE_WIDTH written 1921");
    ring_write(LINE_WIDTH, 16'd1919);
    ring_expect(LINE_WIDTH, 16'd1919, "LINE_WIDTH written 1919");
    ring_write(LINE_WIDTH, 16'd2047);
    ring_expect(LINE_WIDTH, 16'd1920, "LINE_WIDTH written 2047");
    ring_write(LINE_WIDTH, 16'h0803);
    ring_expect(LINE_WIDTH, 16'd1920, "LINE_WIDTH written 0x0803");
    ring_write(LINE_WIDTH, 16'h0C00);
    ring_expect(LINE_WIDTH, 16'd1920, "LINE_WIDTH written 0x0C00");
    ring_write(LINE_WIDTH, 16'hFFFF);
    ring_expect(LINE_WIDTH, 16'd1920, "LINE_WIDTH written 0xFFFF");

    // LUT entries keep their own bits only
    ring_write(RANGE_LUT + 8'd9, 16'hFFC5);
    ring_expect(RANGE_LUT + 8'd9, 16'h0005, "range entry written 0xFFC5");
    ring_write(SPATIAL + 8'd3, 16'hFFFB);
    ring_expect(SPATIAL + 8'd3, 16'h000B, "spatial entry written 0xFFFB");

    // CONTROL reads as 0
    ring_write(CONTROL, 16'h0000);
    ring_expect(CONTROL, 16'h0000, "CONTROL after a write");

    // A command that starts in the crossing or in the reply is ignored.
    // It writes LINE_WIDTH with zeros after the address, so no bit of it
    // that arrives after the reply looks like a start bit.
    fork
      ring_read(LINE_WIDTH, value);
      begin
        ring_cycles(27);
        ring_send(1'b1, LINE_WIDTH, 16'h0000);
      end
    join
    if (value !== 16'd1920)
      fail($sformatf("LINE_WIDTH reads %h before the ignored command, want 1920", value));
    ring_lock = 1'b1;
    ring_send(1'b0, STATUS, 16'h0000);
    fork
      ring_receive(reply, replied);
      begin
        while (!(ring_out === 1'b1))
          @(posedge ring_clk);
        ring_send(1'b1, LINE_WIDTH, 16'h0000);
      end
    join
    ring_listening = 1'b1;
    ring_receive(reply, replied);
    ring_listening = 1'b0;
    ring_lock = 1'b0;
    if (replied)
      fail("a command sent during a reply was answered");
    ring_expect(LINE_WIDTH, 16'd1920, "LINE_WIDTH after the ignored commands");

    // A 1 on ring_in at the reply's last data edges is not a start bit
    for (int stray = 14; stray <= 16; stray++) begin
      reply_tail_bit(stray, 0);
      reply_tail_bit(stray, 3);
    end
    ring_expect(LINE_WIDTH, record[LINE_WIDTH], "LINE_WIDTH after a 1 at the end of replies");
    ring_expect(RANGE_LUT + 8'd9, record[RANGE_LUT + 9], "range entry after a 1 at the end of replies");

    // Counters and snapshot
    gap_percent = 20;
    stall_percent = 20;
    stall_max = 6;
    run_case("width14");
    gap_percent = 0;
    stall_percent = 0;
    if (stall_cycles == 0)
      fail("no stall cycles to count");
    if (offered_cycles == pixels_out)
      fail("no output stall cycles to count");
    ring_write(CONTROL, 16'h0002);
    check_counters("after width14");
    in_then = pixels_in;
    frames_then = frames_out;

    // The snapshot holds until the next one
    run_case("narrow");
    ring_expect(PIXELS_IN, 16'(in_then), "PIXELS_IN before a new snapshot");
    ring_expect(FRAMES, 16'(frames_then), "FRAMES before a new snapshot");
    ring_write(CONTROL, 16'h0002);
    check_counters("after narrow");

    // Status during a frame, in progress and then with a commit waiting
    load_case("defaults");
    configure(0);
    base = frames_started;
    pause_frame = 0;
    pause_release = 1'b0;
    fork
      begin
        send_frame(0);
        drive_idle();
      end
      begin
        while (!(frames_started > base && !flow_in_valid))
          @(posedge clk);
        ring_expect(STATUS, 16'h0002, "STATUS during a frame");
        ring_expect(REVISION, REVISION_VALUE, "REVISION during a frame");
        ring_write(LINE_WIDTH, 16'd12);
        ring_write(CONTROL, 16'h0001);
        ring_expect(STATUS, 16'h0003, "STATUS with a commit waiting for the frame");
        pause_release = 1'b1;
      end
    join
    pause_frame = -1;
    wait_outputs(4000);
    for (int a = 0; a < 256; a++)
      working[a] = record[a];
    core_cycles(100);
    ring_expect(STATUS, 16'h0000, "STATUS after the frame and its commit");
    run_case("width14");
  endtask

  // EOF OFF A LINE END
  task automatic run_eofmid();
    ring_expect(STATUS, 16'h0000, "STATUS before the stray end of frame");
    run_case("eofmid");
    ring_expect(STATUS, 16'h0004, "STATUS after the stray end of frame");
    ring_write(CONTROL, 16'h0004);
    ring_expect(STATUS, 16'h0000, "STATUS after clearing bit 2");
    run_case("defaults");
    ring_expect(STATUS, 16'h0000, "STATUS after a clean frame");
  endtask

  // RELOAD
  task automatic run_reload();
    load_case("reload");
    pause_frame = 0;
    read_during_frame = 1'b1;
    stream_frames(0, frame_count);
    pause_frame = -1;
    read_during_frame = 1'b0;
    ring_expect(STATUS, 16'h0000, "STATUS after the reload");
  endtask

  // COMMIT AT A FRAME BOUNDARY
  // The head frame's last result waits on refined-out while the middle
  // frame's first pixel is offered. The commit of the other set (width and
  // LUTs) is received at a sweep of cycles around the release of that
  // result. The middle frame reads as a whole frame in either set and must
  // come out in one of them, the new one once the commit has replied
  // before its first pixel is taken, and the old one when that pixel is
  // taken before the commit's last bit.
  task automatic run_boundary();
    longint start;
    longint closed;
    longint sent;
    longint released;
    int     lag;
    int     head;
    int     middle;
    bit     wide;
    bit     new_set;
    bit     sets_seen [2] = '{1'b0, 1'b0};

    load_case("boundary");
    configure(0);
    wait_outputs(4000);
    core_cycles(150);

    // Cycles from a commit's last bit to flow-in closing for its copy. The
    // sweep is placed by this measure alone, and the checks below hold
    // wherever it lands.
    write_set(3);
    closed = -1;
    fork
      ring_write(CONTROL, 16'h0001);
      begin
        start = cycle;
        while (!(ring_sent_cycle > start))
          @(posedge clk);
        repeat (300) begin
          if (closed < 0 && flow_in_ready === 1'b0)
            closed = cycle;
          @(posedge clk);
        end
      end
    join
    for (int a = 0; a < 256; a++)
      working[a] = record[a];
    lag = closed < 0 ? 40 : int'(closed - ring_sent_cycle);

    for (int step = 0; step < 12; step++) begin
      wide = working[LINE_WIDTH] == frame_value(3, LINE_WIDTH);
      head = wide ? 3 : 0;
      middle = wide ? 2 : 1;
      write_set(wide ? 0 : 3);
      either_old = 0;
      either_new = 0;
      eof_gate = 1'b1;
      start = cycle;
      fork
        begin
          send_frame(head);
          other_frame = wide ? 1 : 2;
          send_frame(middle);
          other_frame = -1;
          drive_idle();
        end
        begin
          while (!(refined_out_valid === 1'b1 && refined_out_data[26]))
            @(posedge clk);
          ring_write(CONTROL, 16'h0001);
        end
        begin
          while (!(ring_sent_cycle > start))
            @(posedge clk);
          sent = ring_sent_cycle;
          repeat (lag - 10 + step) @(posedge clk);
          released = cycle;
          eof_gate = 1'b0;
        end
      join
      wait_outputs(4000);
      for (int a = 0; a < 256; a++)
        working[a] = record[a];

      new_set = either_new > 0;
      $display("boundary step %0d: from the head frame's last result, commit's last bit at %0d, reply at %0d, first pixel at %0d: %s set",
               step, sent - released - 1, ring_reply_cycle - released - 1, start_cycle[$] - released - 1,
               new_set ? "new" : "old");
      if (either_old > 0 && either_new > 0)
        fail($sformatf("boundary step %0d: %0d results in the old set and %0d in the new", step,
                       either_old, either_new));
      else if (either_old == 0 && either_new == 0)
        fail($sformatf("boundary step %0d: no result tells the sets apart", step));
      else if (new_set && start_cycle[$] < sent)
        fail($sformatf("boundary step %0d: new set in a frame started before the commit arrived", step));
      else if (!new_set && ring_reply_cycle < start_cycle[$])
        fail($sformatf("boundary step %0d: old set in a frame started after the commit replied", step));
      sets_seen[new_set] = 1'b1;
    end
    if (!sets_seen[0] || !sets_seen[1])
      fail("the commit sweep did not cross the frame boundary");
  endtask

  // CORE RESET
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    registers_to_reset();
  endtask

  // CORE RESET AFTER THE ACKNOWLEDGE IS CAUGHT
  // The ring side catches the acknowledge four ring edges before the
  // reply's start bit and loads the reply two edges later. rst_n falls
  // just after the catch, or offset clk edges later, and is held low for
  // length cycles. The catch is placed by crossing, taken from an ordinary
  // command sent just before, because the clocks' phase drifts and moves
  // the reply by an edge over a long run.
  task automatic command_with_late_reset(input bit write, input logic [15:0] data, input int crossing,
                                         input int offset, input int length,
                                         output logic [15:0] reply, output bit replied);
    while (ring_lock)
      @(negedge ring_clk);
    ring_lock = 1'b1;
    ring_send(write, LINE_WIDTH, data);
    fork
      ring_receive(reply, replied);
      begin
        ring_cycles(crossing - 4);
        #(period_ns * 0.1);
        if (offset > 0) begin
          repeat (offset) @(posedge clk);
          #(period_ns * 0.3);
        end
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #(period_ns * 0.4);
        rst_n = 1'b1;
        registers_to_reset();
      end
    join
    ring_lock = 1'b0;
  endtask

  // A read of 1000 and a write of 1000, each executed before the reset,
  // keep their reply and edge and are not executed again, so LINE_WIDTH
  // reads its reset value afterwards. A write alone takes its crossing
  // from the last read of the call before.
  task automatic reset_after_acknowledge(input bit with_read, input int offset, input int length);
    logic [15:0] value;
    int          crossing;
    bit          replied;
    string       where;

    where = $sformatf("rst_n low %0d cycles from %0d cycles after the acknowledge's catch", length, offset);
    if (with_read) begin
      ring_write(LINE_WIDTH, 16'd1000);
      crossing = ring_crossing;
      command_with_late_reset(1'b0, 16'h0000, crossing, offset, length, value, replied);
      if (!replied)
        fail($sformatf("%s: no reply to the LINE_WIDTH read", where));
      else if (value !== 16'd1000)
        fail($sformatf("%s: LINE_WIDTH read returned %0d, want 1000", where, value));
      else if (ring_crossing != crossing)
        fail($sformatf("%s: read replied after %0d edges, the write before it after %0d", where,
                       ring_crossing, crossing));
      ring_expect(LINE_WIDTH, 16'd1920, {where, ": LINE_WIDTH after the read"});
    end

    crossing = ring_crossing;
    command_with_late_reset(1'b1, 16'd1000, crossing, offset, length, value, replied);
    if (!replied)
      fail($sformatf("%s: no reply to the LINE_WIDTH write", where));
    else if (value !== 16'h0000)
      fail($sformatf("%s: LINE_WIDTH write replied %h", where, value));
    else if (ring_crossing != crossing)
      fail($sformatf("%s: write replied after %0d edges, the read before it after %0d", where,
                     ring_crossing, crossing));
    ring_expect(LINE_WIDTH, 16'd1920, {where, ": LINE_WIDTH after the write of 1000"});
  endtask

  task automatic run_reset_core();
    int          read_lengths [4] = '{8, 16, 24, 40};
    int          write_lengths [4] = '{25, 26, 27, 28};
    int          late_offsets [2] = '{5, 10};
    logic [15:0] value;
    longint      base;
    string       outcomes;
    longint      start;
    outcomes = "";
    opened.delete();

    // Bursts at the reset width. Valid stays high through every reset, so
    // the first cycle after the release offers a pixel.
    load_case("defaults");
    for (int k = 0; k < 14; k++) begin
      fork
        begin
          int i;
          i = 1;
          forever begin
            @(negedge clk);
            flow_in_valid = 1'b1;
            flow_in_data = in_beats[i] & ~(64'h1 << 33);
            in_frame = -1;
            do
              @(posedge clk);
            while (flow_in_ready !== 1'b1);
            i = i % 60 + 1;
          end
        end
        begin
          wait_core_out_of_reset();
          while (!(pixels_in > 0))
            @(posedge clk);
          repeat (k) @(posedge clk);
          #(period_ns * (0.1 + 0.2 * (k % 4)));
        end
      join_any
      disable fork;
      pulse_core_reset();
    end
    drive_idle();
    wait_core_out_of_reset();

    // A clean frame before each reset inside a frame: in a stall of the
    // first or the tenth result, or at a pixel deep in the frame
    for (int k = 0; k < 16; k++) begin
      configure(0);
      stream_frames(0, 1);
      base = k < 8 ? pixels_out : pixels_in;
      fork
        begin
          send_frame(0);
          drive_idle();
          forever
            @(posedge clk);
        end
        begin
          if (k < 8) begin
            while (!(pixels_out >= base + (k % 2 == 0 ? 0 : 9)))
              @(posedge clk);
            sink_hold = 1'b1;
            do
              @(posedge clk);
            while (refined_out_valid !== 1'b1);
            repeat (k) @(posedge clk);
          end else begin
            while (!(pixels_in >= base + 16 + 6 * (k - 8)))
              @(posedge clk);
            repeat (k % 3) @(posedge clk);
          end
          #(period_ns * 0.3);
        end
      join_any
      disable fork;
      rst_n = 1'b0;
      sink_hold = 1'b0;
      drive_idle();
      repeat (8) @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1'b1;
      registers_to_reset();
      wait_core_out_of_reset();
    end

    // Ring commands that wait through a long core reset run against the
    // reset values afterwards
    ring_write(LINE_WIDTH, 16'd100);
    fork
      ring_read(LINE_WIDTH, value);
      begin
        ring_cycles(20);
        rst_n = 1'b0;
        ring_cycles(30);
        rst_n = 1'b1;
        registers_to_reset();
      end
    join
    if (value !== 16'd1920)
      fail($sformatf("a read held by the core reset returned %0d, want 1920", value));
    fork
      ring_write(LINE_WIDTH, 16'd9);
      begin
        ring_cycles(20);
        rst_n = 1'b0;
        ring_cycles(30);
        rst_n = 1'b1;
        registers_to_reset();
      end
    join
    record[LINE_WIDTH] = 16'd9;
    ring_expect(LINE_WIDTH, 16'd9, "a write held by the core reset");
    wait_core_out_of_reset();

    // A core reset in each stretch of a read's crossing: before the core
    // takes it, while it executes and while the reply level crosses back.
    // The reply comes either way, with the value read before the reset or
    // with the reset value when the read ran again.
    for (int offset = 16; offset <= 136; offset += 8) begin
      logic [15:0] written;
      written = 16'(200 + offset);
      ring_write(LINE_WIDTH, written);
      fork
        ring_read(LINE_WIDTH, value);
        begin
          ring_cycles(26);
          repeat (offset) @(posedge clk);
          #(period_ns * 0.3);
          pulse_core_reset();
        end
      join
      if (value !== written && value !== 16'd1920)
        fail($sformatf("read with a core reset %0d cycles after its last bit returned %0d", offset, value));
      outcomes = {outcomes, value === written ? " before" : " after"};
      wait_core_out_of_reset();
    end
    $display("read executed before or after a core reset at 16 to 136 cycles after its last bit:%s", outcomes);

    // Core resets between the acknowledge's catch and the reply's load
    foreach (read_lengths[i])
      reset_after_acknowledge(1'b1, 0, read_lengths[i]);
    foreach (write_lengths[i])
      reset_after_acknowledge(1'b0, 0, write_lengths[i]);
    foreach (late_offsets[i]) begin
      reset_after_acknowledge(1'b0, late_offsets[i], 8);
      reset_after_acknowledge(1'b0, late_offsets[i], 16);
    end
    wait_core_out_of_reset();

    // Resets that cut the reset's own commit short
    for (int k = 0; k <= 84; k += 6) begin
      pulse_core_reset();
      repeat (k) @(posedge clk);
      #(period_ns * 0.3);
    end
    pulse_core_reset();
    wait_core_out_of_reset();
    core_cycles(150);

    // Whatever a reset interrupts, it leaves the same state behind
    foreach (opened[i])
      if (opened[i] != opened[0]) begin
        fail($sformatf("flow-in opened %0d cycles after reset release %0d, %0d after the first",
                       opened[i], i, opened[0]));
        break;
      end
    $display("flow-in opened %0d cycles after each of %0d core reset releases", opened[0], opened.size());

    // A read held by the reset finds the reset's commit pending or applying
    rst_n = 1'b0;
    start = cycle;
    fork
      ring_read(STATUS, value);
      begin
        while (!(ring_sent_cycle > start))
          @(posedge clk);
        repeat (40) @(posedge clk);
        #(period_ns * 0.4);
        rst_n = 1'b1;
        registers_to_reset();
      end
    join
    if (value !== 16'h0001)
      fail($sformatf("STATUS read right after a core reset is %h, want 0001", value));

    // REVISION read held by the reset
    rst_n = 1'b0;
    start = cycle;
    fork
      ring_read(REVISION, value);
      begin
        while (!(ring_sent_cycle > start))
          @(posedge clk);
        repeat (40) @(posedge clk);
        #(period_ns * 0.4);
        rst_n = 1'b1;
        registers_to_reset();
      end
    join
    if (value !== REVISION_VALUE)
      fail($sformatf("REVISION read right after a core reset is %h, want %h", value, REVISION_VALUE));

    // A commit held by the reset, with the registers at their reset values
    load_case("defaults");
    rst_n = 1'b0;
    start = cycle;
    fork
      ring_write(CONTROL, 16'h0001);
      begin
        while (!(ring_sent_cycle > start))
          @(posedge clk);
        repeat (40) @(posedge clk);
        #(period_ns * 0.4);
        rst_n = 1'b1;
        registers_to_reset();
      end
    join
    stream_frames(0, 1);

    // The first frame after a reset in a set other than the reset values,
    // written and committed from the moment the reset ends
    load_case("boundary");
    rst_n = 1'b0;
    registers_to_reset();
    start = cycle;
    fork
      begin
        write_set(3);
        ring_write(CONTROL, 16'h0001);
        for (int a = 0; a < 256; a++)
          working[a] = record[a];
      end
      begin
        while (!(ring_sent_cycle > start))
          @(posedge clk);
        repeat (40) @(posedge clk);
        #(period_ns * 0.4);
        rst_n = 1'b1;
      end
    join
    stream_frames(3, 1);

    run_case("defaults");
  endtask

  // RING RESET
  task automatic run_reset_ring();
    logic [15:0] value;
    logic [15:0] previous;
    logic [15:0] written;
    logic [25:0] bits;
    bit          streaming;
    bit          replied;

    load_case("defaults");
    configure(0);
    stall_percent = 10;
    stall_max = 4;
    hold_config = 1'b1;
    streaming = 1'b1;
    fork
      // The core streams defaults frames throughout
      while (streaming)
        stream_frames(0, 1);
      begin
        ring_read(LINE_WIDTH, previous);
        ring_lock = 1'b1;
        for (int k = -4; k <= ring_crossing + 18; k++) begin
          // Ring reset first sampled low k cycles after the command's last bit
          written = 16'(300 + k);
          bits = {2'b11, LINE_WIDTH, written};
          ring_listening = 1'b0;
          for (int n = 1; n <= 26 + k; n++) begin
            @(negedge ring_clk);
            ring_in = n <= 26 ? bits[26 - n] : 1'b0;
            if (n >= 26)
              ring_listening = 1'b1;
          end
          ring_rst_n = 1'b0;
          ring_listening = 1'b1;
          @(negedge ring_clk);
          ring_in = 1'b0;
          ring_cycles(3);
          ring_listening = 1'b0;

          // The next command's start bit goes out with the release
          release_with_start = 1'b1;
          ring_send(1'b0, LINE_WIDTH, 16'h0000);
          ring_receive(value, replied);
          if (!replied)
            fail($sformatf("no reply to the read sent with the ring reset release (k = %0d)", k));
          else if (k <= -1 && value !== previous)
            fail($sformatf("ring reset %0d cycles before the last bit: LINE_WIDTH %0d, want %0d",
                           -k, value, previous));
          else if (k >= 2 && value !== stored_width(written))
            fail($sformatf("ring reset %0d cycles after the last bit: LINE_WIDTH %0d, want %0d",
                           k, value, stored_width(written)));
          else if (value !== previous && value !== stored_width(written))
            fail($sformatf("ring reset at the last bit: LINE_WIDTH %0d", value));
          if (k == 0 || k == 1)
            if (value === previous)
              $display("ring reset %0d cycles after the last bit: the command was dropped", k);
            else
              $display("ring reset %0d cycles after the last bit: the command was executed", k);
          if (replied)
            previous = value;
          ring_cycles(2);
        end

        // REVISION read sent with the release
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_listening = 1'b1;
        @(negedge ring_clk);
        ring_cycles(3);
        ring_listening = 1'b0;
        release_with_start = 1'b1;
        ring_send(1'b0, REVISION, 16'h0000);
        ring_receive(value, replied);
        if (!replied)
          fail("no reply to the REVISION read sent with the ring reset release");
        else if (value !== REVISION_VALUE)
          fail($sformatf("REVISION read right after a ring reset is %h, want %h", value, REVISION_VALUE));
        ring_lock = 1'b0;
        record[LINE_WIDTH] = previous;
        ring_write(LINE_WIDTH, working[LINE_WIDTH]);
        streaming = 1'b0;
      end
    join
    hold_config = 1'b0;
    stall_percent = 0;
    run_case("defaults");
  endtask

  // BOTH RESETS
  task automatic run_reset_both();
    logic [15:0] value;
    longint      base;

    load_case("defaults");
    for (int round = 0; round < 3; round++) begin
      configure(0);
      base = pixels_out;
      fork
        begin
          send_frame(0);
          drive_idle();
          forever
            @(posedge clk);
        end
        forever
          ring_read(STATUS, value);
        begin
          while (!(pixels_out >= base + 4 + 12 * round))
            @(posedge clk);
          @(negedge ring_clk);
        end
      join_any
      disable fork;
      ring_lock = 1'b0;
      ring_listening = 1'b1;
      ring_in = 1'b0;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      drive_idle();
      fork
        begin
          repeat (8) @(posedge clk);
          #(period_ns * 0.4);
          rst_n = 1'b1;
        end
        ring_cycles(4);
      join
      registers_to_reset();
      ring_listening = 1'b0;

      // The first ring cycle after the release carries a command
      release_with_start = 1'b1;
      ring_write(LINE_WIDTH, frame_value(0, LINE_WIDTH));
      ring_expect(REVISION, REVISION_VALUE, "REVISION after both resets");
      wait_core_out_of_reset();
      ring_write(CONTROL, 16'h0001);
      for (int a = 0; a < 256; a++)
        working[a] = record[a];
      stream_frames(0, 1);
    end
    run_case("width14");
    run_case("defaults");
  endtask

  // TEST MODE RESETS
  // Pins are driven and read on falling clock edges, away from the flops.
  // A count of n means the port changed on the n-th rising edge after the
  // reset pin did.

  // Both resets are held while test_mode changes.
  task automatic enter_mode(input bit mode);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    drive_idle();
    test_mode = mode;
    fork
      repeat (12) @(negedge clk);
      repeat (6) @(negedge ring_clk);
    join
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    registers_to_reset();
    wait_core_out_of_reset();
  endtask

  // Edges from rst_n falling to the edge that clears flow_in_ready, and
  // from rst_n rising to the edge that sets it again after the reset's
  // commit
  task automatic core_reset_edges(output int fall, output int rise);
    int steady;

    steady = 0;
    for (int n = 0; n < 4000 && steady < 16; n++) begin
      @(negedge clk);
      steady = flow_in_ready === 1'b1 ? steady + 1 : 0;
    end
    if (steady < 16)
      fail("flow_in_ready did not settle high before the core reset");

    rst_n = 1'b0;
    fall = 0;
    do begin
      @(negedge clk);
      fall++;
    end while (flow_in_ready !== 1'b0 && fall < 12);
    repeat (12 - fall) @(negedge clk);

    rst_n = 1'b1;
    registers_to_reset();
    rise = 0;
    do begin
      @(negedge clk);
      rise++;
    end while (flow_in_ready !== 1'b1 && rise < 4000);
  endtask

  // Edges from rst_n falling, with results waiting on refined-out and in
  // the collector behind it, to the edge that drops refined_out_valid. The
  // reset drops them all, so the port stays low through the reset and after
  // it while no pixel is offered. With shift set, scan_en is raised while
  // the results wait and lowered again before the release.
  task automatic result_reset_edges(input bit shift, output int fall);
    int high;

    load_case("defaults");
    configure(0);
    sink_hold = 1'b1;
    fork
      begin
        send_frame(0);
        drive_idle();
        forever
          @(posedge clk);
      end
      begin
        do
          @(negedge clk);
        while (refined_out_valid !== 1'b1);
        repeat (40) @(negedge clk);
      end
    join_any
    disable fork;
    drive_idle();
    scan_en = shift;
    @(negedge clk);
    if (refined_out_valid !== 1'b1)
      fail("no result waiting on refined-out when the core reset was asserted");

    rst_n = 1'b0;
    fall = 0;
    do begin
      @(negedge clk);
      fall++;
    end while (refined_out_valid !== 1'b0 && fall < 12);
    for (int n = fall; n < 12; n++) begin
      if (refined_out_valid !== 1'b0 || flow_in_ready !== 1'b0)
        fail($sformatf("refined_out_valid %b, flow_in_ready %b on edge %0d of rst_n low",
                       refined_out_valid, flow_in_ready, n));
      @(negedge clk);
    end
    scan_en = 1'b0;

    rst_n = 1'b1;
    registers_to_reset();
    sink_hold = 1'b0;
    high = 0;
    for (int n = 1; n <= 300; n++) begin
      @(negedge clk);
      if (refined_out_valid !== 1'b0 && high == 0)
        high = n;
    end
    if (high > 0)
      fail($sformatf("refined_out_valid high on edge %0d of rst_n high, with no pixel taken since the reset",
                     high));
    if (flow_in_ready !== 1'b1)
      fail("flow_in_ready still low 300 edges after the core reset");
  endtask

  // Edges from ring_rst_n falling in a reply to the edge that drops
  // ring_out. RANGE_LUT[0] reads 63 at reset, so the reply ends in six
  // ones, and the reset is first sampled on the second of them, with
  // four more to come.
  task automatic ring_reset_edges_in_reply(output int fall);
    logic [11:0] head;
    int          waited;

    while (ring_lock)
      @(negedge ring_clk);
    ring_lock = 1'b1;
    ring_send(1'b0, RANGE_LUT, 16'h0000);
    ring_listening = 1'b1;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (ring_out !== 1'b1 && waited < ring_reply_limit);
    head[11] = ring_out;
    for (int i = 10; i >= 0; i--) begin
      @(posedge ring_clk);
      head[i] = ring_out;
    end
    if (head !== 12'b1_0000000000_1)
      fail($sformatf("reply to RANGE_LUT[0] starts %b, want 100000000001", head));

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    fall = 0;
    do begin
      @(negedge ring_clk);
      fall++;
    end while (ring_out === 1'b1 && fall < 6);
    repeat (6 - fall) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_cycles(20);
    ring_listening = 1'b0;
    ring_lock = 1'b0;
  endtask

  // Earliest start bit, in edges from the first edge at which ring_rst_n
  // is sampled high, of a read that gets its reply. Reading CONTROL keeps
  // every bit after the start bit at 0, so a command whose start is missed
  // gives nothing.
  task automatic ring_release_edge(output int earliest);
    logic [25:0] bits;
    logic [15:0] value;
    bit          replied;

    bits = {2'b10, CONTROL, 16'h0000};
    earliest = 1;
    while (ring_lock)
      @(negedge ring_clk);
    ring_lock = 1'b1;
    for (int start = -4; start <= 0; start++) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_cycles(6);
      for (int n = 0; n < 26; n++) begin
        @(negedge ring_clk);
        ring_in = bits[25 - n];
        if (n == -start)
          ring_rst_n = 1'b1;
      end
      @(negedge ring_clk);
      ring_in = 1'b0;
      ring_receive(value, replied);
      if (replied && value !== 16'h0000)
        fail($sformatf("CONTROL read with its start %0d edges from the ring release returned %h",
                       start, value));
      if (replied && earliest > 0)
        earliest = start;
      else if (!replied && earliest <= 0)
        fail($sformatf("ring read with its start %0d edges from the release got no reply, one at %0d did",
                       start, earliest));
      ring_cycles(4);
    end
    ring_lock = 1'b0;
    if (earliest > 0)
      fail("no ring read got a reply after the ring release");
  endtask

  // The same resets in func and with test_mode at 1 and scan_en at 0. The
  // bypass takes the synchronizer's two edges off both sides of each reset,
  // and everything behind the synchronizer is unchanged.
  task automatic run_reset_test_mode();
    int    core_fall [2];
    int    core_rise [2];
    int    result_fall [2];
    int    shift_fall;
    int    ring_fall [2];
    int    ring_start [2];
    string mode_name [2] = '{"func", "test mode"};

    for (int mode = 0; mode < 2; mode++) begin
      if (mode == 1)
        enter_mode(1'b1);
      core_reset_edges(core_fall[mode], core_rise[mode]);
      wait_core_out_of_reset();
      result_reset_edges(1'b0, result_fall[mode]);
      $display("%s: refined_out_valid cleared on edge %0d of rst_n low", mode_name[mode], result_fall[mode]);
      ring_reset_edges_in_reply(ring_fall[mode]);
      ring_release_edge(ring_start[mode]);
      $display("%s: flow_in_ready cleared on edge %0d of rst_n low and set on edge %0d of rst_n high",
               mode_name[mode], core_fall[mode], core_rise[mode]);
      $display("%s: ring_out dropped on edge %0d of ring_rst_n low, first read received with its start at edge %0d",
               mode_name[mode], ring_fall[mode], ring_start[mode]);
    end

    // The measures in func must be real ones
    if (core_fall[0] >= 12)
      fail("flow_in_ready stayed high through the core reset in func");
    if (core_rise[0] >= 4000)
      fail("flow_in_ready stayed low after the core reset in func");
    if (ring_fall[0] >= 5)
      fail("ring_out was not dropped by the ring reset in func before the reply ended");

    if (core_fall[1] != core_fall[0] - 2)
      fail($sformatf("test mode: flow_in_ready cleared on edge %0d of rst_n low, want %0d, two before func",
                     core_fall[1], core_fall[0] - 2));
    if (core_rise[1] != core_rise[0] - 2)
      fail($sformatf("test mode: flow_in_ready set on edge %0d of rst_n high, want %0d, two before func",
                     core_rise[1], core_rise[0] - 2));
    if (ring_fall[1] != ring_fall[0] - 2)
      fail($sformatf("test mode: ring_out dropped on edge %0d of ring_rst_n low, want %0d, two before func",
                     ring_fall[1], ring_fall[0] - 2));
    if (ring_start[1] != ring_start[0] - 2)
      fail($sformatf("test mode: first read received with its start at edge %0d of the ring release, want %0d, two before func",
                     ring_start[1], ring_start[0] - 2));

    // Shift: scan_en joins test_mode while the result waits. A scanned
    // netlist shifts instead of resetting and feeds the tiles scan data, so
    // this part runs on the RTL only, when +shift_reset asks for it.
    if ($test$plusargs("shift_reset")) begin
      result_reset_edges(1'b1, shift_fall);
      $display("shift: refined_out_valid cleared on edge %0d of rst_n low", shift_fall);
      if (shift_fall != result_fall[1])
        fail($sformatf("shift: refined_out_valid cleared on edge %0d of rst_n low, want %0d as in test mode",
                       shift_fall, result_fall[1]));
    end
    if (result_fall[0] >= 12)
      fail("refined_out_valid stayed high through the core reset in func");
    if (result_fall[1] != result_fall[0] - 2)
      fail($sformatf("test mode: refined_out_valid cleared on edge %0d of rst_n low, want %0d, two before func",
                     result_fall[1], result_fall[0] - 2));

    enter_mode(1'b0);
    run_case("defaults");
  endtask

  // OUTPUT STALLS
  // Phases at the end of the backpressure, reset_core and ring runs
  function automatic longint output_stalls();
    return offered_cycles - pixels_out;
  endfunction

  // Holds refined-out from a frame's first result on until the bench has
  // seen total stalled cycles since the core reset, then lets it drain.
  // The sink is released a quarter cycle after an edge, so the count is
  // exact whatever the order of the edge's processes.
  task automatic hold_first_result(input int frame, input longint total);
    longint start;
    longint held_before;
    start = cycle;
    held_before = output_stalls();
    sink_hold = 1'b1;
    fork
      begin
        send_frame(frame);
        drive_idle();
      end
      begin
        do begin
          @(posedge clk);
          #(period_ns * 0.25);
          if (output_stalls() == held_before && cycle - start > 4000) begin
            fail("no result came to be held on refined-out");
            break;
          end
        end while (output_stalls() < total);
        sink_hold = 1'b0;
      end
    join
    wait_outputs(4000);
  endtask

  // Waits for a frame's last result held on refined-out while the next
  // frame's first pixel waits on flow-in. STALLS and OUT_STALLS then step
  // on every edge, so a snapshot must show both from one edge.
  task automatic wait_both_held();
    while (!(refined_out_valid === 1'b1 && refined_out_data[26] === 1'b1
             && flow_in_valid && flow_in_ready === 1'b0))
      @(posedge clk);
    core_cycles(20);
  endtask

  task automatic snapshot_expect(input logic [31:0] want, input string what);
    ring_write(CONTROL, 16'h0002);
    ring_expect(OUT_STALLS, want[15:0], {what, ": OUT_STALLS low"});
    ring_expect(OUT_STALLS + 8'd1, want[31:16], {what, ": OUT_STALLS high"});
  endtask

  task automatic run_out_stalls();
    logic [31:0] out_stalls;

    // A core reset first clears the counts left by the run's earlier
    // traffic, because the held result must be all of OUT_STALLS.
    pulse_core_reset();
    wait_core_out_of_reset();

    // One result held for 1000 cycles. The snapshot is the first ring
    // write after the hold, so a counter behind a gated clock reads 0.
    load_case("defaults");
    configure(0);
    hold_first_result(0, 1000);
    if (output_stalls() != 1000)
      fail($sformatf("the bench saw %0d stalled cycles, want 1000", output_stalls()));
    core_cycles(50);
    snapshot_expect(32'd1000, "after a result held 1000 cycles");

    // Snapshot while both stall counts move
    load_case("defaults");
    append_case("defaults");
    eof_gate = 1'b1;
    fork
      stream_frames(0, 2);
      begin
        wait_both_held();
        check_moving_counters("with a frame's last result held", 0, out_stalls);
        if (out_stalls == 0)
          fail("OUT_STALLS is 0 with a result held");
        eof_gate = 1'b0;
      end
    join

    // Random sink stalls between transfers
    stall_percent = 30;
    stall_max = 5;
    run_case("width14");
    stall_percent = 0;
    if (output_stalls() <= 1000)
      fail("no random output stalls to count");
    ring_write(CONTROL, 16'h0002);
    check_counters("after width14 with sink stalls");
  endtask

  // The lower half reaches all ones with no event behind it, then single
  // events cross the carry.
  task automatic run_out_stalls_carry();
    longint holds [3] = '{65535, 65536, 65538};
    logic [31:0] wants [3] = '{32'h0000_FFFF, 32'h0001_0000, 32'h0001_0002};

    // Counts from 0 after a core reset
    pulse_core_reset();
    wait_core_out_of_reset();

    load_case("defaults");
    configure(0);
    for (int i = 0; i < 3; i++) begin
      hold_first_result(0, holds[i]);
      if (output_stalls() != holds[i])
        fail($sformatf("the bench saw %0d stalled cycles, want %0d", output_stalls(), holds[i]));
      core_cycles(200);
      snapshot_expect(wants[i], $sformatf("after %0d stalled cycles", holds[i]));
    end

    // A core reset clears both halves
    pulse_core_reset();
    wait_core_out_of_reset();
    ring_expect(OUT_STALLS, 16'h0000, "OUT_STALLS low after a core reset");
    ring_expect(OUT_STALLS + 8'd1, 16'h0000, "OUT_STALLS high after a core reset");
    snapshot_expect(32'd0, "first snapshot after a core reset");
    configure(0);
    hold_first_result(0, 40);
    snapshot_expect(32'd40, "40 stalled cycles after a core reset");

    aim_out_stalls_carry();
  endtask

  // Snapshot sent from the next ring negedge, with STALLS stepping on
  // every edge. The edge that STALLS shows is returned with the bench's
  // OUT_STALLS count on it, and so is the edge on which that count carried
  // into bit 16. Either edge is -1 when it is not found.
  task automatic timed_snapshot(output longint sent, output longint shown, output longint carried,
                                output logic [31:0] stalls, output logic [31:0] value,
                                output longint want);
    logic [15:0] read [4];
    longint      seen [512][5];
    longint      replied;
    longint      count;
    longint      previous;
    int          found;

    ring_write(CONTROL, 16'h0002);
    sent = ring_sent_cycle;
    replied = ring_reply_cycle;
    seen = history;
    for (int r = 0; r < 4; r++)
      ring_read(STALLS + 8'(r), read[r]);
    stalls = {read[1], read[0]};
    value = {read[3], read[2]};

    shown = -1;
    carried = -1;
    want = -1;
    found = 0;
    if (replied - sent + 8 > 500) begin
      fail($sformatf("OUT_STALLS snapshot took %0d cycles to reply", replied - sent));
      return;
    end
    for (longint c = sent - 4; c <= replied + 4; c++) begin
      count = seen[c % 512][4] - seen[c % 512][1];
      previous = seen[(c - 1) % 512][4] - seen[(c - 1) % 512][1];
      if (seen[c % 512][3] == longint'(stalls)) begin
        shown = c;
        want = count;
        found++;
      end
      if (carried < 0 && count % 65536 == 0 && previous % 65536 == 65535)
        carried = c;
    end
    if (found != 1) begin
      shown = -1;
      want = -1;
    end
  endtask

  // CARRY ON THE SNAPSHOT'S EDGE
  // The edge that a snapshot shows moves with the phase of ring_clk
  // against clk, so it cannot be picked by when the command starts. The
  // aimed command is sent a whole number of both periods after a reference
  // snapshot instead (667 ring cycles at 0.667 ns), which puts it exactly
  // that many core cycles after the reference's edge.
  task automatic aim_out_stalls_carry();
    longint core_ps;
    longint ring_ps;
    longint repeat_ring;
    longint repeat_core;
    longint target;
    longint start;
    longint held_before;
    bit     held;
    longint mark;
    longint sent;
    longint shown;
    longint carried;
    longint lead;
    longint reference_ring;
    longint reference_sent;
    longint aim;
    longint early;
    longint stalled;
    longint want;
    logic [31:0] stalls;
    logic [31:0] value;
    realtime edge_time;

    // Clock repeat
    @(posedge clk);
    edge_time = $realtime;
    @(posedge clk);
    core_ps = longint'(($realtime - edge_time) * 1000.0);
    @(posedge ring_clk);
    edge_time = $realtime;
    @(posedge ring_clk);
    ring_ps = longint'(($realtime - edge_time) * 1000.0);
    repeat_ring = 1;
    while (repeat_ring < 1000 && repeat_ring * ring_ps % core_ps != 0)
      repeat_ring++;
    if (repeat_ring < 600)
      repeat_ring *= (600 + repeat_ring - 1) / repeat_ring;
    repeat_core = repeat_ring * ring_ps / core_ps;
    if (repeat_ring * ring_ps % core_ps != 0 || repeat_core > 20000) begin
      fail($sformatf("OUT_STALLS carry not aimed: clocks of %0d ps and %0d ps do not repeat within 20000 core cycles",
                     core_ps, ring_ps));
      return;
    end

    // Half of the way to the carry with flow-in idle, so that STALLS is
    // far from its own carry when the snapshot is aimed
    target = (output_stalls() / 65536 + 1) * 65536;
    load_case("defaults");
    configure(0);
    hold_first_result(0, target - 32768);

    // Hold a frame's first result with the next frame's first pixel
    // waiting, so that STALLS and OUT_STALLS both step on every edge
    load_case("defaults");
    append_case("defaults");
    start = cycle;
    held_before = output_stalls();
    sink_hold = 1'b1;
    fork
      begin
        send_frame(0);
        send_frame(1);
        drive_idle();
      end
      begin
        held = 1'b1;
        while (!(in_frame == 1 && in_first && flow_in_valid && flow_in_ready === 1'b0
                 && output_stalls() > held_before)) begin
          @(posedge clk);
          if (cycle - start > 4000) begin
            fail("OUT_STALLS carry not aimed: no result held with the next frame waiting");
            held = 1'b0;
            break;
          end
        end
        if (held) begin
          aim = -1;
          core_cycles(20);

          // Edges from a ring negedge to the snapshot of a command sent
          // from it
          @(negedge ring_clk);
          mark = cycle;
          timed_snapshot(sent, shown, carried, stalls, value, want);
          if (shown < 0)
            fail("OUT_STALLS carry not aimed: STALLS does not step on every edge of the hold");
          else if (value != 32'(want))
            fail($sformatf("during the hold: OUT_STALLS snapshot %0d, the bench counted %0d", value, want));
          lead = shown - mark;

          // Reference, placed so that the carry falls a few edges before
          // the aimed edge if the hold goes on uninterrupted
          if (shown >= 0) begin
            do
              @(negedge ring_clk);
            while (target - output_stalls() > lead + repeat_core - 6);
            reference_ring = ring_cycle;
            timed_snapshot(reference_sent, shown, carried, stalls, value, want);
            if (shown < 0)
              fail("OUT_STALLS carry not aimed: STALLS does not step on every edge of the hold");
            else if (value != 32'(want))
              fail($sformatf("before the carry: OUT_STALLS snapshot %0d, the bench counted %0d", value, want));
            else
              aim = shown + repeat_core;
          end

          // Single results let through until the carry lands on the aim.
          // Each one delays the carry by an edge, and the count must resume
          // on the next edge, so another result must already be waiting.
          while (aim >= 0) begin
            @(posedge clk);
            #(period_ns * 0.25);
            early = aim - (cycle + target - output_stalls());
            if (early == 0)
              break;
            if (early < 0 || early > 64) begin
              fail($sformatf("OUT_STALLS carry not aimed: the held count carries on edge %0d, the aim is %0d",
                             aim - early, aim));
              aim = -1;
              break;
            end
            sink_hold = 1'b0;
            @(posedge clk);
            #(period_ns * 0.25);
            sink_hold = 1'b1;
            stalled = output_stalls();
            core_cycles(31);
            #(period_ns * 0.25);
            if (output_stalls() - stalled != 31) begin
              fail("OUT_STALLS carry not aimed: no result waiting behind the one let through");
              aim = -1;
            end
          end

          // Aimed snapshot
          if (aim >= 0) begin
            do
              @(negedge ring_clk);
            while (ring_cycle < reference_ring + repeat_ring);
            mark = ring_cycle;
            timed_snapshot(sent, shown, carried, stalls, value, want);
            if (mark != reference_ring + repeat_ring || sent != reference_sent + repeat_core)
              fail($sformatf("OUT_STALLS carry not aimed: command sent on cycle %0d, want %0d",
                             sent, reference_sent + repeat_core));
            else if (shown < 0)
              fail("OUT_STALLS carry not aimed: STALLS does not step on every edge of the hold");
            else if (shown != aim)
              fail($sformatf("OUT_STALLS carry not aimed: STALLS %0d shows edge %0d, the aim is %0d",
                             stalls, shown, aim));
            else if (carried != aim)
              fail($sformatf("OUT_STALLS carry not aimed: the bench's count carried on edge %0d, the aim is %0d",
                             carried, aim));
            else if (value != 32'(want))
              fail($sformatf("OUT_STALLS reads %h in the snapshot of the carry's edge %0d, want %h",
                             value, aim, 32'(want)));
            else
              $display("OUT_STALLS carry: STALLS %0d shows edge %0d, %0d after the reference, on which OUT_STALLS reads %h",
                       stalls, aim, repeat_core, value);
          end
        end
        sink_hold = 1'b0;
      end
    join
    wait_outputs(4000);
  endtask

  task automatic run_out_stalls_reset();
    logic [31:0] out_stalls;

    // Core reset with a frame's last result held and the next frame waiting
    load_case("defaults");
    append_case("defaults");
    configure(0);
    stall_percent = 25;
    stall_max = 4;
    eof_gate = 1'b1;
    fork
      begin
        send_frame(0);
        send_frame(1);
        forever
          @(posedge clk);
      end
      begin
        wait_both_held();
        check_moving_counters("with a result held before a core reset", 0, out_stalls);
        if (out_stalls == 0)
          fail("OUT_STALLS is 0 with a result held");
      end
    join_any
    disable fork;

    // The sink stays held, so the result is still offered when the reset
    // reaches the port flops
    sink_hold = 1'b1;
    rst_n = 1'b0;
    eof_gate = 1'b0;
    stall_percent = 0;
    drive_idle();
    repeat (8) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    registers_to_reset();
    sink_hold = 1'b0;
    wait_core_out_of_reset();

    ring_expect(OUT_STALLS, 16'h0000, "OUT_STALLS low after a core reset");
    ring_expect(OUT_STALLS + 8'd1, 16'h0000, "OUT_STALLS high after a core reset");
    ring_write(CONTROL, 16'h0002);
    check_counters("first snapshot after a core reset");

    stall_percent = 25;
    stall_max = 4;
    run_case("width14");
    ring_write(CONTROL, 16'h0002);
    check_counters("after width14 following a core reset");

    // Core reset in the middle of a frame with random sink stalls
    configure(0);
    fork
      begin
        send_frame(0);
        drive_idle();
        forever
          @(posedge clk);
      end
      begin
        while (!(pixels_out >= 20))
          @(posedge clk);
        #(period_ns * 0.3);
      end
    join_any
    disable fork;
    if (output_stalls() == 0)
      fail("no output stalls before the core reset");
    stall_percent = 0;
    stall_left = 0;
    drive_idle();
    pulse_core_reset();
    wait_core_out_of_reset();
    configure(0);
    hold_first_result(0, 300);
    if (output_stalls() != 300)
      fail($sformatf("the bench saw %0d stalled cycles, want 300", output_stalls()));
    snapshot_expect(32'd300, "300 stalled cycles after a core reset");
  endtask

  // WATCHDOG
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 3000000;
    while (!(cycle >= limit))
      @(posedge clk);
    $display("ERROR watchdog: run did not end within %0d cycles", limit);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("plant_error=%d", planted_error));
    void'($urandom(seed));
    $display("wmf_top_tb: test %s, seed %0d", test_name, seed);
    registers_to_reset();

    // Power-up: both resets from time 0. The core waits for the ring reset
    // to reach the ring's flops, because the core samples the command
    // crossing as soon as it leaves reset.
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_core_out_of_reset();
    refined_out_ready = 1'b1;

    case (test_name)
      "workload":     run_workload();
      "random": begin
        gap_percent = 15;
        stall_percent = 15;
        stall_max = 8;
        load_case("random");
        group_by_tables();
        stream_frames(0, frame_count);
      end
      "narrow":       run_case("narrow");
      "width14":      run_case("width14");
      "backpressure": begin
        stall_percent = 40;
        stall_max = 30;
        eof_hold = 2500;
        load_case("narrow");
        append_case("width14");
        append_case("defaults");
        stream_frames(0, frame_count);
        stall_percent = 0;
        eof_hold = 0;
        run_boundary();
        run_out_stalls();
      end
      "reload":       run_reload();
      "eofmid":       run_eofmid();
      "reset_core": begin
        run_reset_core();
        run_out_stalls_reset();
      end
      "reset_ring":   run_reset_ring();
      "reset_both":   run_reset_both();
      "reset_test_mode": run_reset_test_mode();
      "ring": begin
        run_ring();
        run_out_stalls_carry();
      end
      "out_stalls":   run_out_stalls();
      "out_stalls_carry": run_out_stalls_carry();
      "out_stalls_reset": run_out_stalls_reset();
      default:        fail({"unknown test ", test_name});
    endcase

    core_cycles(50);
    if (expected.size() != 0)
      fail($sformatf("%0d results never came", expected.size()));
    if (results_checked == 0)
      fail("no result was checked");
    $display("%0d results checked, %0d errors", results_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
