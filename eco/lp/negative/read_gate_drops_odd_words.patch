# Deliberate test bug: the read gates hold every read of an odd word.
# Expected: read clock held in a cycle that reads
diff -ru a/rtl/seille_eq_sram.sv b/rtl/seille_eq_sram.sv
--- a/rtl/seille_eq_sram.sv
+++ b/rtl/seille_eq_sram.sv
@@ -18,7 +18,7 @@
   logic write_clk;
 
   // Open each port's clock only on the edges that its enable takes
-  assign read_clock_enable = read_enable;
+  assign read_clock_enable = read_enable & ~read_address[0];
   assign write_clock_enable = write_enable;
 
   seille_eq_clock_gate u_read_gate (
