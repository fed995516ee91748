# ==========================================================================
# tb.patch : release 1.2 model and testbench changes
# ==========================================================================

--- a/tb/sds_model.sv
+++ b/tb/sds_model.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] ADDR_STATUS     = 12'h008;
   localparam logic [11:0] ADDR_FILL_DROPS = 12'h00C;
   localparam logic [15:0] ID_CODE         = 16'h4E4B;
-  localparam logic [7:0]  ID_VERSION      = 8'd1;
+  localparam logic [7:0]  ID_VERSION      = 8'd2;
 
   typedef enum int {
     REG_NONE,
