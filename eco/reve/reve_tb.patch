--- a/tb/seille_eq_tb.sv
+++ b/tb/seille_eq_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [15:0] REG_MSE1 = 16'h0018;
   localparam logic [15:0] REG_PROFILE0 = 16'h0040;
   localparam logic [15:0] KERNEL_BASE = 16'h1000;
-  localparam logic [31:0] ID_VALUE = 32'h5E1E_0300 | LINEAR_TAPS;
+  localparam logic [31:0] ID_VALUE = 32'h5E1E_0400 | LINEAR_TAPS;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
   localparam logic [31:0] STEP_RESET = 32'h0000_0F0F;
   localparam logic [2:0] SIZE_WORD = 3'b010;
@@ -229,7 +229,7 @@
   // Link-quality expectations from the model: the error energies of each
   // expected line and of its alternate, and the model's averages where one
   // model ran every line of the case
-  localparam string QUALITY_FOLDER = "build/revd/cases/";
+  localparam string QUALITY_FOLDER = "build/reve/cases/";
 
   logic [31:0] energy [MAX_SYMBOLS];
   logic [31:0] alternate_energy [MAX_SYMBOLS];
