--- a/rtl/wmf_revision.v
+++ b/rtl/wmf_revision.v
@@ -4,7 +4,7 @@
 );
 
   localparam [7:0] BASE_RELEASE = 8'h21;
-  localparam [7:0] METAL_REVISION = 8'h00;
+  localparam [7:0] METAL_REVISION = 8'h01;
   localparam [15:0] VALUE = {BASE_RELEASE, METAL_REVISION};
 
   // Both cells of a pair stay in the layout, and each bit's net is drawn to
