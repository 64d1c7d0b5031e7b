diff -ruN a/rtl/ltm_reg_file.sv b/rtl/ltm_reg_file.sv
--- a/rtl/ltm_reg_file.sv
+++ b/rtl/ltm_reg_file.sv
@@ -35,7 +35,7 @@
   localparam logic [31:0] ID_VALUE = 32'h4C54_4D00 + 32'(LANES);
 
   // Base release in bits 15:8, metal revision in bits 7:0
-  localparam logic [15:0] REVISION_VALUE = 16'h1200;
+  localparam logic [15:0] REVISION_VALUE = 16'h1201;
 
   localparam cfg_t CFG_RESET = '{
     cell_w:       10'd240,
@@ -44,7 +44,7 @@
     recip_cell_w: 18'd4369,
     recip_tile_w: 18'd2185,
     recip_row_h:  20'd4369,
-    ridge:        16'h0100,
+    ridge:        16'h0180,
     weight_cap:   16'h0400
   };
 
