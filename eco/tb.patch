diff -ruN a/tb/kvc_ref_model.sv b/tb/kvc_ref_model.sv
--- a/tb/kvc_ref_model.sv
+++ b/tb/kvc_ref_model.sv
@@ -52,7 +52,7 @@
   localparam bit [11:0] REG_TBL_DATA1         = 12'h08C;
 
   localparam bit [31:0] ID_VALUE     = 32'h4B56_4301;
-  localparam bit [31:0] IDCODE_VALUE = 32'h1D4C_7001;
+  localparam bit [31:0] IDCODE_VALUE = 32'h2D4C_7001;
 
   localparam bit [3:0] IR_IDCODE = 4'b0001;
   localparam bit [3:0] IR_BIST   = 4'b1000;
