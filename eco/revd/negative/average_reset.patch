# Deliberate test bug: both link-quality averages reset to 1/256 instead of 0.
# Only the negative case of rev D's MSE reset check applies it, to a copy of its own.
--- a/rtl/seille_eq_link_quality.sv
+++ b/rtl/seille_eq_link_quality.sv
@@ -112,7 +112,7 @@
   // Update the averages
   always_ff @(posedge clk) begin
     if (rst) begin
-      average_0 <= 24'd0;
+      average_0 <= 24'd1;
     end else if (step[3] && counted) begin
       average_0 <= approach(average_0, energy);
     end
@@ -120,7 +120,7 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      average_1 <= 24'd0;
+      average_1 <= 24'd1;
     end else if (step[5] && counted) begin
       average_1 <= approach(average_1, energy);
     end
