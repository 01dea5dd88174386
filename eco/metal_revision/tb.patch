--- a/tb/wmf_top_tb.sv
+++ b/tb/wmf_top_tb.sv
@@ -86,7 +86,7 @@
   localparam logic [7:0] RANGE_LUT  = 8'h40;
   localparam logic [7:0] SPATIAL    = 8'h80;
 
-  localparam logic [15:0] REVISION_VALUE = 16'h2100;  // release 0x21, metal revision 0x00
+  localparam logic [15:0] REVISION_VALUE = 16'h2101;  // release 0x21, metal revision 0x01
 
   function automatic logic [15:0] reset_value(input int address);
     if (address == LINE_WIDTH)
