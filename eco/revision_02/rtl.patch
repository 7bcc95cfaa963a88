--- a/rtl/rte_pkg.sv
+++ b/rtl/rte_pkg.sv
@@ -66,7 +66,7 @@
   localparam logic [7:0] REG_MBIST_CONTROL = 8'h04;
   localparam logic [7:0] REG_MBIST_RESULT = 8'h05;
   localparam logic [23:0] ID_BASE = 24'h52_5445;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam logic [31:0] ID_VALUE = {ID_BASE, REVISION};
 
   // descriptor fields
