--- a/rtl/kvc_apb.sv
+++ b/rtl/kvc_apb.sv
@@ -85,7 +85,7 @@
   localparam logic [11:0] ADDR_TBL_DATA1     = 12'h08C;
 
   localparam logic [23:0] ID_BLOCK           = 24'h4B_5643;
-  localparam logic [7:0]  ID_REVISION        = 8'h03;
+  localparam logic [7:0]  ID_REVISION        = 8'h04;
 
   // Revision field from tie cells
   logic [7:0]  revision;
--- a/rtl/kvc_tap.sv
+++ b/rtl/kvc_tap.sv
@@ -76,7 +76,7 @@
   // ==========================================================================
   localparam logic [3:0]  IR_IDCODE  = 4'b0001;
   localparam logic [3:0]  IR_BIST    = 4'b1000;
-  localparam logic [3:0]  VERSION    = 4'h3;
+  localparam logic [3:0]  VERSION    = 4'h4;
   localparam logic [27:0] PART       = 28'hD4C_7001;
 
   logic [3:0] ir_shift;
