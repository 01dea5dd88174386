`timescale 1ns/1ps

module wmf_tile_tb;

  // CLOCK
  realtime period_ns;
  logic    clk = 1'b0;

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

  // DUT
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [5:0]   scan_in = '0;
  wire  [5:0]   scan_out;
  logic         col_valid = 1'b0;
  logic [164:0] col_data = '0;
  logic [4:0]   col_slots = '0;
  logic         col_last = 1'b0;
  wire          col_credit;
  logic         cfg_valid = 1'b0;
  logic [6:0]   cfg_addr = '0;
  logic [5:0]   cfg_data = '0;
  wire          res_valid;
  wire  [28:0]  res_data;
  logic         res_ack = 1'b0;

  wmf_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .col_valid  (col_valid),
    .col_data   (col_data),
    .col_slots  (col_slots),
    .col_last   (col_last),
    .col_credit (col_credit),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ack    (res_ack)
  );

  // RUN STATE
  string  test_name;
  int     seed;
  int     errors = 0;
  int     planted_error = -1;            // result checked against a wrong bit 0
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // CASE FILES
  localparam int BEAT_LIMIT = 1 << 15;
  localparam int WINDOW_LIMIT = 1 << 13;

  logic [170:0] beat_file [0:BEAT_LIMIT];
  logic [28:0]  result_file [0:WINDOW_LIMIT];
  logic [7:0]   lut_file [0:70];
  int           beat_count;
  int           window_count;
  int           window_start [0:WINDOW_LIMIT];
  string        case_name;

  task automatic load_case(input string name);
    int windows;
    case_name = name;
    for (int i = 0; i <= 70; i++)
      lut_file[i] = 'x;
    beat_file[0] = 'x;
    result_file[0] = 'x;
    $readmemh({"tests/cases/tile/", name, ".lut.hex"}, lut_file);
    $readmemh({"tests/cases/tile/", name, ".beats.hex"}, beat_file);
    $readmemh({"tests/cases/tile/", name, ".results.hex"}, result_file);
    if ($isunknown(lut_file[0]) || lut_file[0] != 70)
      $fatal(1, "case %s: LUT file missing or not 70 entries", name);
    if ($isunknown(beat_file[0]) || beat_file[0] > BEAT_LIMIT || beat_file[0] == 0)
      $fatal(1, "case %s: beat file missing or too long", name);
    if ($isunknown(result_file[0]) || result_file[0] > WINDOW_LIMIT)
      $fatal(1, "case %s: result file missing or too long", name);
    beat_count = int'(beat_file[0]);
    window_count = int'(result_file[0]);

    // Window boundaries
    windows = 0;
    window_start[0] = 1;
    for (int i = 1; i <= beat_count; i++)
      if (beat_file[i][170] && beat_file[i][169:165] != 0) begin
        windows++;
        window_start[windows] = i + 1;
      end
    if (windows != window_count)
      $fatal(1, "case %s: %0d windows in the beats, %0d results", name, windows, window_count);
    $display("case %s: %0d beats, %0d windows", name, beat_count, window_count);
  endtask

  // BENCH VIEW OF THE PROTOCOL
  int     credit = 1;                    // the bench owns it after reset
  int     token = 1;
  int     windows_filled = 0;
  int     credits_back = 0;
  longint fill_cycle [$];
  longint credit_cycle [$];
  logic [28:0] expected [$];
  int     results_seen = 0;
  longint first_result_cycle = -1;
  longint last_result_cycle = -1;
  longint last_progress_cycle = 0;
  bit     bound_check = 1'b1;
  int     bound_reported = -1;
  int     reset_edges = 0;
  bit     outputs_live = 1'b0;

  // Acknowledge delays
  int     ack_delay_max = 0;
  int     ack_pending = 0;
  int     ack_countdown = 0;

  task automatic forget_traffic();
    credit = 1;
    token = 1;
    windows_filled = 0;
    credits_back = 0;
    bound_reported = -1;
    fill_cycle.delete();
    credit_cycle.delete();
    expected.delete();
    ack_pending = 0;
    ack_countdown = 0;
  endtask

  // MONITOR
  always @(posedge clk) begin
    cycle++;

    if (rst_n !== 1'b1)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 4)
      outputs_live = 1'b1;

    // Outputs known once reset has acted
    if (outputs_live) begin
      if ($isunknown(col_credit))
        fail("col_credit is unknown");
      if ($isunknown(res_valid))
        fail("res_valid is unknown");
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data is unknown with res_valid");
    end

    // Quiet during reset, and nothing judged before reset has acted
    if (!outputs_live) begin
    end else if (reset_edges >= 4) begin
      if (col_credit === 1'b1)
        fail("col_credit pulses during reset");
      if (res_valid === 1'b1)
        fail("res_valid pulses during reset");
    end else begin

      // Credit bound
      if (bound_check && credits_back < windows_filled) begin
        longint deadline;
        deadline = fill_cycle[credits_back] + 8;
        if (credits_back > 0 && credit_cycle[credits_back - 1] + 25 > deadline)
          deadline = credit_cycle[credits_back - 1] + 25;
        credit_bound : assert (cycle <= deadline || bound_reported == credits_back)
        else begin
          bound_reported = credits_back;
          fail($sformatf("col_credit of window %0d later than cycle %0d", credits_back, deadline));
        end
      end

      // Credit return
      if (col_credit === 1'b1) begin
        if (credits_back >= windows_filled)
          fail("col_credit pulses with no filled window outstanding");
        else if (credit != 0)
          fail("col_credit pulses while the bench holds the credit");
        credit = 1;
        credit_cycle.push_back(cycle);
        credits_back++;
        last_progress_cycle = cycle;
      end

      // Beats taken
      if (rst_n === 1'b1 && col_valid && col_slots != 0) begin
        if (col_last) begin
          fill_cycle.push_back(cycle);
          windows_filled++;
        end
      end

      // Results
      if (res_valid === 1'b1) begin
        if (token == 0)
          fail("res_valid pulses without the result token");
        token = 0;
        if (expected.size() == 0)
          fail($sformatf("unexpected result %h", res_data));
        else begin
          logic [28:0] want;
          want = expected.pop_front();
          if (results_seen == planted_error)
            want[0] = ~want[0];
          if (res_data !== want)
            fail($sformatf("%s result %0d: got index %0d vy %h vx %h, want index %0d vy %h vx %h",
                           case_name, results_seen, res_data[28:24], res_data[23:12], res_data[11:0],
                           want[28:24], want[23:12], want[11:0]));
        end
        if (first_result_cycle < 0)
          first_result_cycle = cycle;
        last_result_cycle = cycle;
        last_progress_cycle = cycle;
        results_seen++;
        ack_pending++;
        if (ack_pending == 1)
          ack_countdown = ack_delay_max > 0 ? $urandom_range(ack_delay_max) : 0;
      end
    end

    if (res_ack === 1'b1)
      token = 1;
  end

  // Flop outputs change only at the clock edge
  realtime last_rise = 0;
  always @(posedge clk)
    last_rise = $realtime;
  always @(col_credit or res_valid or res_data)
    if (outputs_live && $realtime != last_rise)
      fail("a tile output changed away from the clock edge");

  // ACKNOWLEDGE
  always @(negedge clk) begin
    res_ack = 1'b0;
    if (ack_pending > 0 && rst_n === 1'b1) begin
      if (ack_countdown == 0) begin
        res_ack = 1'b1;
        ack_pending--;
        if (ack_pending > 0)
          ack_countdown = ack_delay_max > 0 ? $urandom_range(ack_delay_max) : 0;
      end else
        ack_countdown--;
    end
  end

  // DRIVERS
  int gap_percent = 0;                   // chance of idle cycles before a beat
  int empty_percent = 0;                 // chance of an empty beat instead
  int credit_hold_max = 0;               // cycles the opening beat waits after the credit

  function automatic logic [164:0] random_column();
    logic [164:0] value;
    for (int i = 0; i < 6; i++)
      value[32 * i +: 32] = $urandom;
    value[164:160] = $urandom;
    return value;
  endfunction

  // Inputs that carry no beat still toggle, to show that valid gates them.
  task automatic drive_idle();
    col_valid = 1'b0;
    if (gap_percent > 0) begin
      col_data = random_column();
      col_slots = $urandom;
      col_last = $urandom;
    end
  endtask

  task automatic send_beat(input logic [170:0] beat);
    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      repeat ($urandom_range(3, 1)) begin
        @(negedge clk);
        drive_idle();
      end
    if (empty_percent > 0 && $urandom_range(99) < empty_percent) begin
      @(negedge clk);
      col_valid = 1'b1;
      col_data = random_column();
      col_slots = 5'b0;
      col_last = $urandom;
    end

    @(negedge clk);
    if (beat[165]) begin
      while (credit == 0) begin
        drive_idle();
        @(negedge clk);
      end
      if (credit_hold_max > 0)
        repeat ($urandom_range(credit_hold_max)) begin
          drive_idle();
          @(negedge clk);
        end
      credit = 0;
    end
    col_valid = 1'b1;
    col_data = beat[164:0];
    col_slots = beat[169:165];
    col_last = beat[170];
  endtask

  task automatic send_windows(input int first, input int count);
    for (int w = first; w < first + count; w++) begin
      for (int i = window_start[w]; i < window_start[w + 1]; i++) begin
        if (beat_file[i][170] && beat_file[i][169:165] != 0)
          expected.push_back(result_file[w + 1]);
        send_beat(beat_file[i]);
      end
    end
    @(negedge clk);
    drive_idle();
  endtask

  task automatic wait_results(input int limit_cycles);
    longint start;
    start = cycle;
    while (expected.size() != 0 || ack_pending != 0) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > 2000 || cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d results missing", case_name, expected.size()));
        expected.delete();
        ack_pending = 0;
        break;
      end
    end
  endtask

  // Idle LUT inputs
  bit cfg_noise = 1'b0;

  always @(negedge clk)
    if (cfg_noise && !cfg_valid) begin
      cfg_addr = $urandom;
      cfg_data = $urandom;
    end

  // Writes the current case's LUT, with writes to unused addresses and
  // stray upper bits mixed in when asked.
  task automatic write_lut(input bit shuffle, input bit strays);
    int order [70];
    for (int i = 0; i < 70; i++)
      order[i] = i;
    if (shuffle)
      for (int i = 69; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    for (int i = 0; i < 70; i++) begin
      if (strays && $urandom_range(3) == 0) begin
        @(negedge clk);
        cfg_valid = 1'b1;
        cfg_addr = 7'($urandom_range(127, 70));
        cfg_data = $urandom;
      end
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_addr = 7'(order[i]);
      if (order[i] >= 64)
        cfg_data = {strays ? 2'($urandom) : 2'b00, lut_file[order[i] + 1][3:0]};
      else
        cfg_data = lut_file[order[i] + 1][5:0];
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_addr = $urandom;
    cfg_data = $urandom;
  endtask

  task automatic run_case(input string name, input int gaps);
    load_case(name);
    gap_percent = gaps;
    write_lut(gaps > 0, gaps > 0);
    send_windows(0, window_count);
    wait_results(window_count * 200 + 5000);
  endtask

  // RESET
  // The tile takes rst_n through its own input flop, so its input flops
  // leave reset one cycle after the pin. The caller's next drive lands in
  // that cycle, the first one in which an access is taken.
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    col_valid = 1'b0;
    cfg_valid = 1'b0;
    repeat (3) @(negedge clk);
    forget_traffic();
    repeat (length - 3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // RUNS
  task automatic run_stream();
    int cycles_per_window;
    load_case("random");
    write_lut(1'b0, 1'b0);
    first_result_cycle = -1;
    results_seen = 0;
    send_windows(0, window_count);
    wait_results(window_count * 50 + 2000);
    if (window_count > 1) begin
      cycles_per_window = int'((last_result_cycle - first_result_cycle) / (window_count - 1));
      $display("stream: %0d windows, %0d cycles from first to last result, %0d cycles a window",
               window_count, last_result_cycle - first_result_cycle, cycles_per_window);
      if (last_result_cycle - first_result_cycle != 25 * (window_count - 1))
        fail($sformatf("stream takes %0d cycles for %0d windows, want 25 each",
                       last_result_cycle - first_result_cycle, window_count - 1));
      $display("FIGURE cycles %0d", last_result_cycle - first_result_cycle);
    end
  endtask

  task automatic run_lut_reload();
    int part;
    load_case("random");
    part = window_count < 12 ? window_count : 12;
    write_lut(1'b0, 1'b0);
    send_windows(0, part);
    wait_results(part * 200 + 2000);

    load_case("lut");
    write_lut(1'b1, 1'b1);
    send_windows(0, window_count);
    wait_results(window_count * 200 + 2000);

    load_case("random");
    write_lut(1'b1, 1'b1);
    send_windows(0, part);
    wait_results(part * 200 + 2000);

    // Probe tables, each entry seen at every bit value. The LUT inputs
    // carry random values while cfg_valid is low, so an entry that loads
    // without a write is caught.
    cfg_noise = 1'b1;
    load_case("probe");
    write_lut(1'b0, 1'b0);
    send_windows(0, window_count);
    wait_results(window_count * 200 + 2000);

    load_case("probe_flip");
    write_lut(1'b1, 1'b1);
    send_windows(0, window_count);
    wait_results(window_count * 200 + 2000);
    cfg_noise = 1'b0;
  endtask

  task automatic run_reset();
    int  length;
    bit  lut_done;
    load_case("random");
    ack_delay_max = 6;
    bound_check = 1'b0;
    for (int round = 0; round < 10; round++) begin
      length = round < 4 ? 8 : $urandom_range(40, 8);
      lut_done = 1'b0;
      fork
        begin
          write_lut(1'b0, 1'b0);
          lut_done = 1'b1;
          send_windows(0, window_count);
          wait_results(window_count * 400 + 5000);
        end
        begin
          // Round 0 cuts the LUT load short, the others hit the windows.
          if (round == 0)
            repeat (30) @(posedge clk);
          else begin
            while (!(lut_done))
              @(posedge clk);
            repeat ($urandom_range(25 * window_count, 10)) @(posedge clk);
          end
        end
      join_any
      disable fork;
      core_reset(length);
    end

    // Clean case after the last reset
    ack_delay_max = 0;
    bound_check = 1'b1;
    load_case("ties");
    write_lut(1'b0, 1'b0);
    send_windows(0, window_count);
    wait_results(window_count * 200 + 5000);
  endtask

  // WATCHDOG
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 400000;
    while (!(cycle >= limit))
      @(posedge clk);
    $display("ERROR watchdog: run did not end within %0d cycles", limit);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("plant_error=%d", planted_error));
    void'($urandom(seed));
    $display("wmf_tile_tb: test %s, seed %0d", test_name, seed);

    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    case (test_name)
      "stream":       run_stream();
      "random": begin
        empty_percent = 10;
        credit_hold_max = 3;
        run_case("random", 30);
      end
      "zero":         run_case("zero", 10);
      "ties":         run_case("ties", 10);
      "extreme":      run_case("extreme", 10);
      "lut_reload":   run_lut_reload();
      "backpressure": begin
        ack_delay_max = 40;
        bound_check = 1'b0;
        run_case("random", 0);
      end
      "reset":        run_reset();
      default:        fail({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge clk);
    if (results_seen == 0)
      fail("no result was checked");
    $display("%0d results checked, %0d errors", results_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
