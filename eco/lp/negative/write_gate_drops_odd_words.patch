# Deliberate test bug: the write gates hold every write of an odd word.
# Expected: write clock held in a cycle that writes
diff -ru a/rtl/seille_eq_sram.sv b/rtl/seille_eq_sram.sv
--- a/rtl/seille_eq_sram.sv
+++ b/rtl/seille_eq_sram.sv
@@ -19,7 +19,7 @@
 
   // Open each port's clock only on the edges that its enable takes
   assign read_clock_enable = read_enable;
-  assign write_clock_enable = write_enable;
+  assign write_clock_enable = write_enable & ~write_address[0];
 
   seille_eq_clock_gate u_read_gate (
     .clk     (clk),
