--- a/tb/wmf_top_tb.sv
+++ b/tb/wmf_top_tb.sv
@@ -81,6 +81,7 @@
   localparam logic [7:0] PIXELS_OUT = 8'h06;
   localparam logic [7:0] FRAMES     = 8'h08;
   localparam logic [7:0] STALLS     = 8'h0A;
+  localparam logic [7:0] OUT_STALLS = 8'h0C;
   localparam logic [7:0] RANGE_LUT  = 8'h40;
   localparam logic [7:0] SPATIAL    = 8'h80;
 
@@ -417,6 +418,7 @@
   longint pixels_out = 0;
   longint frames_out = 0;
   longint stall_cycles = 0;
+  longint offered_cycles = 0;            // cycles with a result on refined-out
 
   // Frame accounting for the boundary rule and the measurements
   int     frames_started = 0;
@@ -432,7 +434,7 @@
 
   // Counts after each of the last 512 edges, for a snapshot taken while
   // they move
-  longint history [512][4];
+  longint history [512][5];
 
   // Cycles from each core reset release to flow-in opening
   longint release_cycle = -1;
@@ -451,6 +453,7 @@
     pixels_out = 0;
     frames_out = 0;
     stall_cycles = 0;
+    offered_cycles = 0;
   endtask
 
   always @(posedge clk) begin
@@ -501,7 +504,7 @@
     if (core_live)
       watch_ports();
 
-    history[cycle % 512] = '{pixels_in, pixels_out, frames_out, stall_cycles};
+    history[cycle % 512] = '{pixels_in, pixels_out, frames_out, stall_cycles, offered_cycles};
   end
 
   task automatic watch_ports();
@@ -537,7 +540,9 @@
     if (flow_in_valid && flow_in_ready === 1'b0 && !core_quiet && rst_n === 1'b1)
       stall_cycles++;
 
-    // Refined-out transfers
+    // Refined-out offers and transfers
+    if (refined_out_valid === 1'b1 && !core_quiet)
+      offered_cycles++;
     if (refined_out_valid === 1'b1 && refined_out_ready && !core_quiet) begin
       logic [31:0] want;
       logic [31:0] other;
@@ -759,19 +764,24 @@
   // A snapshot while every count moves must match the bench's counts
   // after a single edge between the command's last bit and its reply. The
   // counters may lag the ports by a few cycles, so each is matched on its
-  // own and their edges must lie within four cycles.
-  task automatic check_moving_counters(input string when);
-    logic [15:0] value [8];
-    longint      seen [512][4];
+  // own and their edges must lie within slack cycles. OUT_STALLS is matched
+  // as PIXELS_OUT + OUT_STALLS against the cycles with a result offered,
+  // which ties it to the lag of PIXELS_OUT.
+  task automatic check_moving_counters(input string when, input int slack,
+                                       output logic [31:0] out_stalls);
+    logic [15:0] value [10];
+    longint      snapshot [5];
+    longint      seen [512][5];
     longint      sent;
     longint      replied;
-    longint      first [4];
-    longint      last [4];
+    longint      first [5];
+    longint      last [5];
     longint      latest_first;
     longint      earliest_last;
     longint      count;
-    string       names [4] = '{"PIXELS_IN", "PIXELS_OUT", "FRAMES", "STALLS"};
+    string       names [5] = '{"PIXELS_IN", "PIXELS_OUT", "FRAMES", "STALLS", "PIXELS_OUT + OUT_STALLS"};
 
+    out_stalls = 'x;
     ring_write(CONTROL, 16'h0002);
     sent = ring_sent_cycle;
     replied = ring_reply_cycle;
@@ -780,16 +790,20 @@
       return;
     end
     seen = history;
-    for (int r = 0; r < 8; r++)
+    for (int r = 0; r < 10; r++)
       ring_read(PIXELS_IN + 8'(r), value[r]);
+    for (int k = 0; k < 4; k++)
+      snapshot[k] = {value[2 * k + 1], value[2 * k]};
+    out_stalls = {value[9], value[8]};
+    snapshot[4] = snapshot[1] + out_stalls;
 
     latest_first = 0;
     earliest_last = replied + 8;
-    for (int k = 0; k < 4; k++) begin
+    for (int k = 0; k < 5; k++) begin
       first[k] = -1;
       last[k] = -1;
       for (longint c = sent - 4; c <= replied + 4; c++)
-        if (seen[c % 512][k] == {value[2 * k + 1], value[2 * k]}) begin
+        if (seen[c % 512][k] == snapshot[k]) begin
           if (first[k] < 0)
             first[k] = c;
           last[k] = c;
@@ -797,19 +811,19 @@
       count = seen[replied % 512][k];
       if (first[k] < 0)
         fail($sformatf("%s: %s snapshot %0d, the bench counted %0d to %0d", when, names[k],
-                       {value[2 * k + 1], value[2 * k]}, seen[(sent - 4) % 512][k], count));
+                       snapshot[k], seen[(sent - 4) % 512][k], count));
       if (first[k] > latest_first)
         latest_first = first[k];
       if (last[k] < earliest_last)
         earliest_last = last[k];
     end
-    if (latest_first - earliest_last > 4)
+    if (latest_first - earliest_last > slack)
       fail($sformatf("%s: the snapshot's counts match edges %0d cycles apart", when,
                      latest_first - earliest_last));
-    if ({value[7], value[6]} == 0)
+    if (snapshot[3] == 0)
       fail($sformatf("%s: STALLS is 0 with the source held off", when));
-    $display("%s: snapshot of %0d pixels in, %0d out, %0d frames, %0d stalls", when,
-             {value[1], value[0]}, {value[3], value[2]}, {value[5], value[4]}, {value[7], value[6]});
+    $display("%s: snapshot of %0d pixels in, %0d out, %0d frames, %0d stalls, %0d output stalls", when,
+             snapshot[0], snapshot[1], snapshot[2], snapshot[3], out_stalls);
   endtask
 
   task automatic run_workload();
@@ -822,6 +836,7 @@
     int     width;
     int     lines;
     int     slot;
+    logic [31:0] out_stalls;
 
     load_case("workload");
     fork
@@ -834,7 +849,7 @@
                       "range entry during the workload");
         while (!(frames_started >= frame_count))
           @(posedge clk);
-        check_moving_counters("during the last workload frame");
+        check_moving_counters("during the last workload frame", 4, out_stalls);
       end
     join
 
@@ -888,6 +903,10 @@
     ring_expect(FRAMES + 8'd1, 16'(frames_out >> 16), {when, ": FRAMES high"});
     ring_expect(STALLS, 16'(stall_cycles), {when, ": STALLS low"});
     ring_expect(STALLS + 8'd1, 16'(stall_cycles >> 16), {when, ": STALLS high"});
+
+    // PIXELS_OUT + OUT_STALLS is every cycle with a result offered
+    ring_expect(OUT_STALLS, 16'(offered_cycles - pixels_out), {when, ": OUT_STALLS low"});
+    ring_expect(OUT_STALLS + 8'd1, 16'((offered_cycles - pixels_out) >> 16), {when, ": OUT_STALLS high"});
   endtask
 
   int range_probe [10] = '{0, 1, 2, 4, 8, 16, 21, 32, 42, 63};
@@ -905,7 +924,7 @@
     ring_expect(CONTROL, 16'h0000, "CONTROL after reset");
     ring_expect(STATUS, 16'h0000, "STATUS after the reset commit");
     ring_expect(LINE_WIDTH, 16'd1920, "LINE_WIDTH after reset");
-    for (int a = PIXELS_IN; a <= STALLS + 1; a++)
+    for (int a = PIXELS_IN; a <= OUT_STALLS + 1; a++)
       ring_expect(8'(a), 16'h0000, "counter snapshot after reset");
     // Range entries on every address bit and both ends, all spatial entries
     foreach (range_probe[i])
@@ -916,7 +935,7 @@
     // Unused addresses read as 0 and ignore writes, also where one
     // address bit more or less would hit a register
     ring_expect(8'h03, 16'h0000, "unused address");
-    ring_expect(8'h0C, 16'h0000, "unused address");
+    ring_expect(8'h0E, 16'h0000, "unused address");
     ring_expect(8'h3F, 16'h0000, "unused address");
     ring_expect(8'h86, 16'h0000, "unused address");
     ring_expect(8'hBF, 16'h0000, "unused address");
@@ -937,6 +956,8 @@
     ring_expect(STATUS, 16'h0000, "STATUS after a write");
     ring_write(PIXELS_IN, 16'h5555);
     ring_expect(PIXELS_IN, 16'h0000, "PIXELS_IN after a write");
+    ring_write(OUT_STALLS + 8'd1, 16'hAAAA);
+    ring_expect(OUT_STALLS + 8'd1, 16'h0000, "OUT_STALLS high after a write");
 
     // Line width clamping
     ring_write(LINE_WIDTH, 16'd0);
@@ -1007,6 +1028,8 @@
     stall_percent = 0;
     if (stall_cycles == 0)
       fail("no stall cycles to count");
+    if (offered_cycles == pixels_out)
+      fail("no output stall cycles to count");
     ring_write(CONTROL, 16'h0002);
     check_counters("after width14");
     in_then = pixels_in;
@@ -1792,6 +1815,437 @@
     run_case("defaults");
   endtask
 
+  // OUTPUT STALLS
+  // Phases at the end of the backpressure, reset_core and ring runs
+  function automatic longint output_stalls();
+    return offered_cycles - pixels_out;
+  endfunction
+
+  // Holds refined-out from a frame's first result on until the bench has
+  // seen total stalled cycles since the core reset, then lets it drain.
+  // The sink is released a quarter cycle after an edge, so the count is
+  // exact whatever the order of the edge's processes.
+  task automatic hold_first_result(input int frame, input longint total);
+    longint start;
+    longint held_before;
+    start = cycle;
+    held_before = output_stalls();
+    sink_hold = 1'b1;
+    fork
+      begin
+        send_frame(frame);
+        drive_idle();
+      end
+      begin
+        do begin
+          @(posedge clk);
+          #(period_ns * 0.25);
+          if (output_stalls() == held_before && cycle - start > 4000) begin
+            fail("no result came to be held on refined-out");
+            break;
+          end
+        end while (output_stalls() < total);
+        sink_hold = 1'b0;
+      end
+    join
+    wait_outputs(4000);
+  endtask
+
+  // Waits for a frame's last result held on refined-out while the next
+  // frame's first pixel waits on flow-in. STALLS and OUT_STALLS then step
+  // on every edge, so a snapshot must show both from one edge.
+  task automatic wait_both_held();
+    while (!(refined_out_valid === 1'b1 && refined_out_data[26] === 1'b1
+             && flow_in_valid && flow_in_ready === 1'b0))
+      @(posedge clk);
+    core_cycles(20);
+  endtask
+
+  task automatic snapshot_expect(input logic [31:0] want, input string what);
+    ring_write(CONTROL, 16'h0002);
+    ring_expect(OUT_STALLS, want[15:0], {what, ": OUT_STALLS low"});
+    ring_expect(OUT_STALLS + 8'd1, want[31:16], {what, ": OUT_STALLS high"});
+  endtask
+
+  task automatic run_out_stalls();
+    logic [31:0] out_stalls;
+
+    // A core reset first clears the counts left by the run's earlier
+    // traffic, because the held result must be all of OUT_STALLS.
+    pulse_core_reset();
+    wait_core_out_of_reset();
+
+    // One result held for 1000 cycles. The snapshot is the first ring
+    // write after the hold, so a counter behind a gated clock reads 0.
+    load_case("defaults");
+    configure(0);
+    hold_first_result(0, 1000);
+    if (output_stalls() != 1000)
+      fail($sformatf("the bench saw %0d stalled cycles, want 1000", output_stalls()));
+    core_cycles(50);
+    snapshot_expect(32'd1000, "after a result held 1000 cycles");
+
+    // Snapshot while both stall counts move
+    load_case("defaults");
+    append_case("defaults");
+    eof_gate = 1'b1;
+    fork
+      stream_frames(0, 2);
+      begin
+        wait_both_held();
+        check_moving_counters("with a frame's last result held", 0, out_stalls);
+        if (out_stalls == 0)
+          fail("OUT_STALLS is 0 with a result held");
+        eof_gate = 1'b0;
+      end
+    join
+
+    // Random sink stalls between transfers
+    stall_percent = 30;
+    stall_max = 5;
+    run_case("width14");
+    stall_percent = 0;
+    if (output_stalls() <= 1000)
+      fail("no random output stalls to count");
+    ring_write(CONTROL, 16'h0002);
+    check_counters("after width14 with sink stalls");
+  endtask
+
+  // The lower half reaches all ones with no event behind it, then single
+  // events cross the carry.
+  task automatic run_out_stalls_carry();
+    longint holds [3] = '{65535, 65536, 65538};
+    logic [31:0] wants [3] = '{32'h0000_FFFF, 32'h0001_0000, 32'h0001_0002};
+
+    // Counts from 0 after a core reset
+    pulse_core_reset();
+    wait_core_out_of_reset();
+
+    load_case("defaults");
+    configure(0);
+    for (int i = 0; i < 3; i++) begin
+      hold_first_result(0, holds[i]);
+      if (output_stalls() != holds[i])
+        fail($sformatf("the bench saw %0d stalled cycles, want %0d", output_stalls(), holds[i]));
+      core_cycles(200);
+      snapshot_expect(wants[i], $sformatf("after %0d stalled cycles", holds[i]));
+    end
+
+    // A core reset clears both halves
+    pulse_core_reset();
+    wait_core_out_of_reset();
+    ring_expect(OUT_STALLS, 16'h0000, "OUT_STALLS low after a core reset");
+    ring_expect(OUT_STALLS + 8'd1, 16'h0000, "OUT_STALLS high after a core reset");
+    snapshot_expect(32'd0, "first snapshot after a core reset");
+    configure(0);
+    hold_first_result(0, 40);
+    snapshot_expect(32'd40, "40 stalled cycles after a core reset");
+
+    aim_out_stalls_carry();
+  endtask
+
+  // Snapshot sent from the next ring negedge, with STALLS stepping on
+  // every edge. The edge that STALLS shows is returned with the bench's
+  // OUT_STALLS count on it, and so is the edge on which that count carried
+  // into bit 16. Either edge is -1 when it is not found.
+  task automatic timed_snapshot(output longint sent, output longint shown, output longint carried,
+                                output logic [31:0] stalls, output logic [31:0] value,
+                                output longint want);
+    logic [15:0] read [4];
+    longint      seen [512][5];
+    longint      replied;
+    longint      count;
+    longint      previous;
+    int          found;
+
+    ring_write(CONTROL, 16'h0002);
+    sent = ring_sent_cycle;
+    replied = ring_reply_cycle;
+    seen = history;
+    for (int r = 0; r < 4; r++)
+      ring_read(STALLS + 8'(r), read[r]);
+    stalls = {read[1], read[0]};
+    value = {read[3], read[2]};
+
+    shown = -1;
+    carried = -1;
+    want = -1;
+    found = 0;
+    if (replied - sent + 8 > 500) begin
+      fail($sformatf("OUT_STALLS snapshot took %0d cycles to reply", replied - sent));
+      return;
+    end
+    for (longint c = sent - 4; c <= replied + 4; c++) begin
+      count = seen[c % 512][4] - seen[c % 512][1];
+      previous = seen[(c - 1) % 512][4] - seen[(c - 1) % 512][1];
+      if (seen[c % 512][3] == longint'(stalls)) begin
+        shown = c;
+        want = count;
+        found++;
+      end
+      if (carried < 0 && count % 65536 == 0 && previous % 65536 == 65535)
+        carried = c;
+    end
+    if (found != 1) begin
+      shown = -1;
+      want = -1;
+    end
+  endtask
+
+  // CARRY ON THE SNAPSHOT'S EDGE
+  // The edge that a snapshot shows moves with the phase of ring_clk
+  // against clk, so it cannot be picked by when the command starts. The
+  // aimed command is sent a whole number of both periods after a reference
+  // snapshot instead (667 ring cycles at 0.667 ns), which puts it exactly
+  // that many core cycles after the reference's edge.
+  task automatic aim_out_stalls_carry();
+    longint core_ps;
+    longint ring_ps;
+    longint repeat_ring;
+    longint repeat_core;
+    longint target;
+    longint start;
+    longint held_before;
+    bit     held;
+    longint mark;
+    longint sent;
+    longint shown;
+    longint carried;
+    longint lead;
+    longint reference_ring;
+    longint reference_sent;
+    longint aim;
+    longint early;
+    longint stalled;
+    longint want;
+    logic [31:0] stalls;
+    logic [31:0] value;
+    realtime edge_time;
+
+    // Clock repeat
+    @(posedge clk);
+    edge_time = $realtime;
+    @(posedge clk);
+    core_ps = longint'(($realtime - edge_time) * 1000.0);
+    @(posedge ring_clk);
+    edge_time = $realtime;
+    @(posedge ring_clk);
+    ring_ps = longint'(($realtime - edge_time) * 1000.0);
+    repeat_ring = 1;
+    while (repeat_ring < 1000 && repeat_ring * ring_ps % core_ps != 0)
+      repeat_ring++;
+    if (repeat_ring < 600)
+      repeat_ring *= (600 + repeat_ring - 1) / repeat_ring;
+    repeat_core = repeat_ring * ring_ps / core_ps;
+    if (repeat_ring * ring_ps % core_ps != 0 || repeat_core > 20000) begin
+      fail($sformatf("OUT_STALLS carry not aimed: clocks of %0d ps and %0d ps do not repeat within 20000 core cycles",
+                     core_ps, ring_ps));
+      return;
+    end
+
+    // Half of the way to the carry with flow-in idle, so that STALLS is
+    // far from its own carry when the snapshot is aimed
+    target = (output_stalls() / 65536 + 1) * 65536;
+    load_case("defaults");
+    configure(0);
+    hold_first_result(0, target - 32768);
+
+    // Hold a frame's first result with the next frame's first pixel
+    // waiting, so that STALLS and OUT_STALLS both step on every edge
+    load_case("defaults");
+    append_case("defaults");
+    start = cycle;
+    held_before = output_stalls();
+    sink_hold = 1'b1;
+    fork
+      begin
+        send_frame(0);
+        send_frame(1);
+        drive_idle();
+      end
+      begin
+        held = 1'b1;
+        while (!(in_frame == 1 && in_first && flow_in_valid && flow_in_ready === 1'b0
+                 && output_stalls() > held_before)) begin
+          @(posedge clk);
+          if (cycle - start > 4000) begin
+            fail("OUT_STALLS carry not aimed: no result held with the next frame waiting");
+            held = 1'b0;
+            break;
+          end
+        end
+        if (held) begin
+          aim = -1;
+          core_cycles(20);
+
+          // Edges from a ring negedge to the snapshot of a command sent
+          // from it
+          @(negedge ring_clk);
+          mark = cycle;
+          timed_snapshot(sent, shown, carried, stalls, value, want);
+          if (shown < 0)
+            fail("OUT_STALLS carry not aimed: STALLS does not step on every edge of the hold");
+          else if (value != 32'(want))
+            fail($sformatf("during the hold: OUT_STALLS snapshot %0d, the bench counted %0d", value, want));
+          lead = shown - mark;
+
+          // Reference, placed so that the carry falls a few edges before
+          // the aimed edge if the hold goes on uninterrupted
+          if (shown >= 0) begin
+            do
+              @(negedge ring_clk);
+            while (target - output_stalls() > lead + repeat_core - 6);
+            reference_ring = ring_cycle;
+            timed_snapshot(reference_sent, shown, carried, stalls, value, want);
+            if (shown < 0)
+              fail("OUT_STALLS carry not aimed: STALLS does not step on every edge of the hold");
+            else if (value != 32'(want))
+              fail($sformatf("before the carry: OUT_STALLS snapshot %0d, the bench counted %0d", value, want));
+            else
+              aim = shown + repeat_core;
+          end
+
+          // Single results let through until the carry lands on the aim.
+          // Each one delays the carry by an edge, and the count must resume
+          // on the next edge, so another result must already be waiting.
+          while (aim >= 0) begin
+            @(posedge clk);
+            #(period_ns * 0.25);
+            early = aim - (cycle + target - output_stalls());
+            if (early == 0)
+              break;
+            if (early < 0 || early > 64) begin
+              fail($sformatf("OUT_STALLS carry not aimed: the held count carries on edge %0d, the aim is %0d",
+                             aim - early, aim));
+              aim = -1;
+              break;
+            end
+            sink_hold = 1'b0;
+            @(posedge clk);
+            #(period_ns * 0.25);
+            sink_hold = 1'b1;
+            stalled = output_stalls();
+            core_cycles(31);
+            #(period_ns * 0.25);
+            if (output_stalls() - stalled != 31) begin
+              fail("OUT_STALLS carry not aimed: no result waiting behind the one let through");
+              aim = -1;
+            end
+          end
+
+          // Aimed snapshot
+          if (aim >= 0) begin
+            do
+              @(negedge ring_clk);
+            while (ring_cycle < reference_ring + repeat_ring);
+            mark = ring_cycle;
+            timed_snapshot(sent, shown, carried, stalls, value, want);
+            if (mark != reference_ring + repeat_ring || sent != reference_sent + repeat_core)
+              fail($sformatf("OUT_STALLS carry not aimed: command sent on cycle %0d, want %0d",
+                             sent, reference_sent + repeat_core));
+            else if (shown < 0)
+              fail("OUT_STALLS carry not aimed: STALLS does not step on every edge of the hold");
+            else if (shown != aim)
+              fail($sformatf("OUT_STALLS carry not aimed: STALLS %0d shows edge %0d, the aim is %0d",
+                             stalls, shown, aim));
+            else if (carried != aim)
+              fail($sformatf("OUT_STALLS carry not aimed: the bench's count carried on edge %0d, the aim is %0d",
+                             carried, aim));
+            else if (value != 32'(want))
+              fail($sformatf("OUT_STALLS reads %h in the snapshot of the carry's edge %0d, want %h",
+                             value, aim, 32'(want)));
+            else
+              $display("OUT_STALLS carry: STALLS %0d shows edge %0d, %0d after the reference, on which OUT_STALLS reads %h",
+                       stalls, aim, repeat_core, value);
+          end
+        end
+        sink_hold = 1'b0;
+      end
+    join
+    wait_outputs(4000);
+  endtask
+
+  task automatic run_out_stalls_reset();
+    logic [31:0] out_stalls;
+
+    // Core reset with a frame's last result held and the next frame waiting
+    load_case("defaults");
+    append_case("defaults");
+    configure(0);
+    stall_percent = 25;
+    stall_max = 4;
+    eof_gate = 1'b1;
+    fork
+      begin
+        send_frame(0);
+        send_frame(1);
+        forever
+          @(posedge clk);
+      end
+      begin
+        wait_both_held();
+        check_moving_counters("with a result held before a core reset", 0, out_stalls);
+        if (out_stalls == 0)
+          fail("OUT_STALLS is 0 with a result held");
+      end
+    join_any
+    disable fork;
+
+    // The sink stays held, so the result is still offered when the reset
+    // reaches the port flops
+    sink_hold = 1'b1;
+    rst_n = 1'b0;
+    eof_gate = 1'b0;
+    stall_percent = 0;
+    drive_idle();
+    repeat (8) @(posedge clk);
+    #(period_ns * 0.4);
+    rst_n = 1'b1;
+    registers_to_reset();
+    sink_hold = 1'b0;
+    wait_core_out_of_reset();
+
+    ring_expect(OUT_STALLS, 16'h0000, "OUT_STALLS low after a core reset");
+    ring_expect(OUT_STALLS + 8'd1, 16'h0000, "OUT_STALLS high after a core reset");
+    ring_write(CONTROL, 16'h0002);
+    check_counters("first snapshot after a core reset");
+
+    stall_percent = 25;
+    stall_max = 4;
+    run_case("width14");
+    ring_write(CONTROL, 16'h0002);
+    check_counters("after width14 following a core reset");
+
+    // Core reset in the middle of a frame with random sink stalls
+    configure(0);
+    fork
+      begin
+        send_frame(0);
+        drive_idle();
+        forever
+          @(posedge clk);
+      end
+      begin
+        while (!(pixels_out >= 20))
+          @(posedge clk);
+        #(period_ns * 0.3);
+      end
+    join_any
+    disable fork;
+    if (output_stalls() == 0)
+      fail("no output stalls before the core reset");
+    stall_percent = 0;
+    stall_left = 0;
+    drive_idle();
+    pulse_core_reset();
+    wait_core_out_of_reset();
+    configure(0);
+    hold_first_result(0, 300);
+    if (output_stalls() != 300)
+      fail($sformatf("the bench saw %0d stalled cycles, want 300", output_stalls()));
+    snapshot_expect(32'd300, "300 stalled cycles after a core reset");
+  endtask
+
   // WATCHDOG
   initial begin
     longint limit;
@@ -1850,14 +2304,24 @@
         stall_percent = 0;
         eof_hold = 0;
         run_boundary();
+        run_out_stalls();
       end
       "reload":       run_reload();
       "eofmid":       run_eofmid();
-      "reset_core":   run_reset_core();
+      "reset_core": begin
+        run_reset_core();
+        run_out_stalls_reset();
+      end
       "reset_ring":   run_reset_ring();
       "reset_both":   run_reset_both();
       "reset_test_mode": run_reset_test_mode();
-      "ring":         run_ring();
+      "ring": begin
+        run_ring();
+        run_out_stalls_carry();
+      end
+      "out_stalls":   run_out_stalls();
+      "out_stalls_carry": run_out_stalls_carry();
+      "out_stalls_reset": run_out_stalls_reset();
       default:        fail({"unknown test ", test_name});
     endcase
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -67,7 +67,11 @@
    * - ``narrow``, ``width14``
      - narrow frames and frames 14 pixel pairs wide
    * - ``backpressure``
-     - long sink stalls, then a commit swept across a frame boundary
+     - long sink stalls, then a commit swept across a frame boundary, then
+       the ``OUT_STALLS`` phase: a result held 1000 cycles with the
+       snapshot as the next ring write, a snapshot while a frame's last
+       result and the next frame's first pixel both wait, and random sink
+       stalls
    * - ``reload``
      - a commit asked for in the middle of a frame, with reads of the
        registers of record
@@ -75,7 +79,9 @@
      - an end-of-frame bit off a line end, ``STATUS`` bit 2 and its clear
    * - ``reset_core``
      - core resets in bursts, inside frames, across ring commands and
-       across the reset's own commit
+       across the reset's own commit, then the ``OUT_STALLS`` reset phase:
+       core resets with a result held and inside a frame with sink stalls,
+       and the counts after them
    * - ``reset_ring``
      - ring resets around a command's last bit while frames stream
    * - ``reset_both``
@@ -85,7 +91,40 @@
      - the resets in func, in test mode and in shift (below)
    * - ``ring``
      - reset values, unused and read-only addresses, width clamping,
-       ignored commands, counters and snapshots
+       ignored commands, counters and snapshots, then the ``OUT_STALLS``
+       carry phase: the count after 65,535, 65,536 and 65,538 held cycles,
+       cleared by a core reset, and a snapshot aimed at the edge on which
+       the lower half wraps (below)
+
+The sign-off allows twelve runs, so the three ``OUT_STALLS`` phases run
+at the end of ``backpressure``, ``reset_core`` and ``ring``. For debugging
+each phase can also be run on its own with ``+test=out_stalls``,
+``+test=out_stalls_reset`` or ``+test=out_stalls_carry``, which the
+sign-off does not use. The ``OUT_STALLS`` and carry phases start with a
+core reset, because their checks need the count to start at 0.
+
+The bench counts the cycles with ``refined_out_valid`` high and expects
+``OUT_STALLS`` to read that count less ``PIXELS_OUT``. A snapshot taken
+while the counts move is matched against the bench's counts after each
+edge. In ``workload`` the counters may match edges up to four cycles
+apart. In the ``OUT_STALLS`` and reset phases ``STALLS`` and
+``OUT_STALLS`` step on every edge while the snapshot is taken, and all
+five counters must match the same edge.
+
+The carry phase ends with a snapshot of the one edge on which the lower
+half of ``OUT_STALLS`` wraps, because a carry into bit 16 that comes an
+edge late shows on no other edge. A result is held with the next frame's
+first pixel waiting, so ``STALLS`` and ``OUT_STALLS`` both step on every
+edge and ``STALLS`` gives the edge that a snapshot shows. ``STALLS`` is
+kept half a wrap away from its own carry by a first hold with flow-in
+idle. The edge on which the core takes a command depends on the phase of
+``ring_clk`` against ``clk``, so the aimed command is sent a whole number
+of both periods after a reference snapshot (667 ring cycles, which are
+10,000 cycles of ``clk`` at 0.667 ns) and shows the edge exactly that many
+cycles after the reference's. Single results are then let through until
+the held count wraps on that edge. The run fails if the aim cannot be
+shown, and fails on ``OUT_STALLS`` if it reads other than 0x0001_0000 on
+the aimed edge.
 
 In ``reset_test_mode`` each reset is measured in func and then with
 ``test_mode`` at 1, where the bypass must take exactly two edges off each
