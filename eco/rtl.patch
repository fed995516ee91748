# ==========================================================================
# rtl.patch : release 1.2 group fail summary in STATUS and ID version 2
# ==========================================================================

--- a/rtl/sds_regs.sv
+++ b/rtl/sds_regs.sv
@@ -40,7 +40,7 @@
   localparam logic [11:0] CHAIN_LEN_OFF   = 12'h010;
   localparam logic [11:0] FAIL_COUNT_BASE = 12'h200;
 
-  localparam logic [31:0] ID_VALUE = {16'h4E4B, 8'd1, 8'(SLICE_DEPTH)};
+  localparam logic [31:0] ID_VALUE = {16'h4E4B, 8'd2, 8'(SLICE_DEPTH)};
 
   // Byte lanes below a word are ignored
   logic [11:0] word_addr;
@@ -128,6 +128,18 @@
   end
 
   // --------------------------------------------------------------------------
+  // Group fail summary
+  // --------------------------------------------------------------------------
+
+  logic [3:0] group_fail;
+
+  always_comb begin
+    for (int g = 0; g < 4; g++) begin
+      group_fail[g] = |{fail_count[4 * g], fail_count[4 * g + 1], fail_count[4 * g + 2], fail_count[4 * g + 3]};
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read data
   // --------------------------------------------------------------------------
 
@@ -147,7 +159,7 @@
       6'd0: begin
         case (offset)
           4'd0: reg_rdata = ID_VALUE;
-          4'd2: reg_rdata = {20'b0, waiting, underrun_q, busy};
+          4'd2: reg_rdata = {16'b0, group_fail, waiting, underrun_q, busy};
           4'd3: reg_rdata = {16'b0, fill_drops_q};
           default: reg_rdata = '0;
         endcase
