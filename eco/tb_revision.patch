--- a/tb/kvc_ref_model.sv
+++ b/tb/kvc_ref_model.sv
@@ -52,8 +52,8 @@
   localparam bit [11:0] REG_TBL_DATA0         = 12'h088;
   localparam bit [11:0] REG_TBL_DATA1         = 12'h08C;
 
-  localparam bit [31:0] ID_VALUE     = 32'h4B56_4303;
-  localparam bit [31:0] IDCODE_VALUE = 32'h3D4C_7001;
+  localparam bit [31:0] ID_VALUE     = 32'h4B56_4304;
+  localparam bit [31:0] IDCODE_VALUE = 32'h4D4C_7001;
 
   localparam bit [3:0] IR_IDCODE = 4'b0001;
   localparam bit [3:0] IR_BIST   = 4'b1000;
