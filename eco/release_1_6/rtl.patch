--- a/rtl/rte_config.sv
+++ b/rtl/rte_config.sv
@@ -97,6 +97,7 @@
   logic [15:0] cts_errors;
   logic [15:0] ack_errors;
   logic [BIST_FLAGS-1:0] mbist_result;
+  logic mbist_result_done;
   logic write_scratch;
   logic clear_cts_errors;
   logic clear_ack_errors;
@@ -155,7 +156,7 @@
         REG_CTS_ERRORS: read_data = {16'h0000, cts_errors};
         REG_ACK_ERRORS: read_data = {16'h0000, ack_errors};
         REG_MBIST_CONTROL: read_data = '0;
-        REG_MBIST_RESULT: read_data = {{(SLOT_BITS - BIST_FLAGS){1'b0}}, mbist_result};
+        REG_MBIST_RESULT: read_data = {{(SLOT_BITS - BIST_FLAGS - 1){1'b0}}, mbist_result_done, mbist_result};
         default: status = CONFIG_BAD_ADDRESS;
       endcase
     end else if (is_write) begin
@@ -222,6 +223,16 @@
     end
   end
 
+  // MBIST_RESULT.DONE, release 1.6: set in the cycle in which the result register takes a run's flags, so that a
+  // refused start leaves it as it leaves the flags, and clear from reset until the first completed run
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      mbist_result_done <= 1'b0;
+    end else if (finish && !mbist_refused_held) begin
+      mbist_result_done <= 1'b1;
+    end
+  end
+
   // response register
   completion_t response;
   logic [7:0] finish_status;
--- a/rtl/rte_pkg.sv
+++ b/rtl/rte_pkg.sv
@@ -66,7 +66,7 @@
   localparam logic [7:0] REG_MBIST_CONTROL = 8'h04;
   localparam logic [7:0] REG_MBIST_RESULT = 8'h05;
   localparam logic [23:0] ID_BASE = 24'h52_5445;
-  localparam logic [7:0] REVISION = 8'h03;
+  localparam logic [7:0] REVISION = 8'h04;
   localparam logic [31:0] ID_VALUE = {ID_BASE, REVISION};
 
   // descriptor fields
