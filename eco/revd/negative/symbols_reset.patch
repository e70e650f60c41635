# Deliberate test bug: SYMBOLS resets to 8 instead of 0, so a host that clears
# STATUS.clip once SYMBOLS reads 9 clears it with the first symbols after a core
# reset. Only the negative case of rev D's clip reset check applies it, to a
# copy of its own.
--- a/rtl/seille_eq_control.sv
+++ b/rtl/seille_eq_control.sv
@@ -143,7 +143,7 @@
   // SYMBOLS
   always_ff @(posedge count_clk) begin
     if (rst) begin
-      symbols <= 32'd0;
+      symbols <= 32'd8;
     end else if (accept_pulse) begin
       symbols <= symbols + 32'd1;
     end
