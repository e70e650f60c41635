--- a/rtl/seille_eq_control.sv
+++ b/rtl/seille_eq_control.sv
@@ -38,7 +38,7 @@
   input  logic [31:0]  host_resp_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5E1E, 8'h03, 4'h0, 4'(LINEAR_TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h5E1E, 8'h04, 4'h0, 4'(LINEAR_TAPS)};
 
   logic        kernel;
   logic [5:0]  word;
