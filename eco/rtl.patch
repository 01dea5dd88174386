--- a/rtl/wmf_collect.v
+++ b/rtl/wmf_collect.v
@@ -16,6 +16,7 @@
   input  wire         frame_issued,
   output reg          frame_sent,
   output reg          result_sent,
+  output wire         result_stalled,
 
   // refined-out
   output reg          refined_out_valid,
@@ -149,15 +150,23 @@
     end
   end
 
-  // SENT RESULTS
+  // SENT AND STALLED RESULTS
+  // A stalled cycle is found from flops only, one cycle late, so that no
+  // new path starts at refined_out_ready.
+  reg valid_delayed;
+
   always @(posedge clk) begin
     if (!rst_n) begin
       result_sent <= 1'b0;
       frame_sent <= 1'b0;
+      valid_delayed <= 1'b0;
     end else begin
       result_sent <= refined_out_valid & refined_out_ready;
       frame_sent <= refined_out_valid & refined_out_ready & refined_out_data[26];
+      valid_delayed <= refined_out_valid;
     end
   end
 
+  assign result_stalled = valid_delayed & !result_sent;
+
 endmodule
--- a/rtl/wmf_regs.v
+++ b/rtl/wmf_regs.v
@@ -14,6 +14,7 @@
   // events
   input  wire        pixel_taken,
   input  wire        result_sent,
+  input  wire        result_stalled,
   input  wire        frame_sent,
   input  wire        stall,
   input  wire        misplaced_end,
@@ -124,6 +125,7 @@
   wire [31:0] pixels_out;
   wire [31:0] frames;
   wire [31:0] stalls;
+  wire [31:0] out_stalls;
 
   wmf_counter u_pixels_in (
     .clk      (clk),
@@ -153,11 +155,19 @@
     .count    (stalls)
   );
 
+  wmf_counter u_out_stalls (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .event_in (result_stalled),
+    .count    (out_stalls)
+  );
+
   // SNAPSHOTS
   reg [31:0] pixels_in_snapshot;
   reg [31:0] pixels_out_snapshot;
   reg [31:0] frames_snapshot;
   reg [31:0] stalls_snapshot;
+  reg [31:0] out_stalls_snapshot;
   wire       snapshot_clk;
 
   wmf_clock_gate u_snapshot_gate (
@@ -173,11 +183,13 @@
       pixels_out_snapshot <= 32'd0;
       frames_snapshot <= 32'd0;
       stalls_snapshot <= 32'd0;
+      out_stalls_snapshot <= 32'd0;
     end else begin
       pixels_in_snapshot <= pixels_in;
       pixels_out_snapshot <= pixels_out;
       frames_snapshot <= frames;
       stalls_snapshot <= stalls;
+      out_stalls_snapshot <= out_stalls;
     end
   end
 
@@ -213,6 +225,8 @@
       8'h09: other_read = frames_snapshot[31:16];
       8'h0a: other_read = stalls_snapshot[15:0];
       8'h0b: other_read = stalls_snapshot[31:16];
+      8'h0c: other_read = out_stalls_snapshot[15:0];
+      8'h0d: other_read = out_stalls_snapshot[31:16];
       default: begin
         if (access_address[7:3] == 5'b10000) begin
           other_read = {12'd0, spatial_read};
--- a/rtl/wmf_top.v
+++ b/rtl/wmf_top.v
@@ -94,6 +94,7 @@
   wire         frame_issued;
   wire         frame_sent;
   wire         result_sent;
+  wire         result_stalled;
 
   wmf_window u_window (
     .clk            (clk),
@@ -245,6 +246,7 @@
     .frame_issued      (frame_issued),
     .frame_sent        (frame_sent),
     .result_sent       (result_sent),
+    .result_stalled    (result_stalled),
     .refined_out_valid (refined_out_valid),
     .refined_out_ready (refined_out_ready),
     .refined_out_data  (refined_out_data)
@@ -283,6 +285,7 @@
     .read_data      (read_data),
     .pixel_taken    (pixel_taken),
     .result_sent    (result_sent),
+    .result_stalled (result_stalled),
     .frame_sent     (frame_sent),
     .stall          (stall),
     .misplaced_end  (misplaced_end),
