--- a/rtl/tdmr_pkg.sv
+++ b/rtl/tdmr_pkg.sv
@@ -52,7 +52,7 @@
   localparam logic [15:0] RA_SCALE   = 16'h0006;
   localparam logic [15:0] RA_STAGE0  = 16'h0008;
 
-  localparam logic [31:0] RING_ID = 32'h7D3E_0100;
+  localparam logic [31:0] RING_ID = 32'h7D3E_0101;
 
   // Metric difference read as signed and saturated to MW bits
   function automatic logic [MW-1:0] saturate_gap(input logic [PM_W-1:0] difference);
