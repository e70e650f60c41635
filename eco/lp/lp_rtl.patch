diff -ru a/rtl/seille_eq_history.sv b/rtl/seille_eq_history.sv
--- a/rtl/seille_eq_history.sv
+++ b/rtl/seille_eq_history.sv
@@ -3,6 +3,7 @@
 module seille_eq_history (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
   input  logic         ph_valid,
   input  logic [1:0]   ph_phase,
   input  logic [3:0]   ph_sym,
@@ -29,6 +30,7 @@
   for (genvar i = 0; i < 4; i++) begin : g_bank
     seille_eq_sram u_sram (
       .clk           (clk),
+      .scan_en       (scan_en),
       .read_enable   (read_enable && read_index == 2'(i)),
       .read_address  (read_address),
       .read_data     (bank_data[i]),
diff -ru a/rtl/seille_eq_kernel_store.sv b/rtl/seille_eq_kernel_store.sv
--- a/rtl/seille_eq_kernel_store.sv
+++ b/rtl/seille_eq_kernel_store.sv
@@ -125,6 +125,7 @@
 
     seille_eq_sram u_sram (
       .clk           (clk),
+      .scan_en       (scan_en),
       .read_enable   (read_enable),
       .read_address  (read_address),
       .read_data     (read_data),
diff -ru a/rtl/seille_eq_sram.sv b/rtl/seille_eq_sram.sv
--- a/rtl/seille_eq_sram.sv
+++ b/rtl/seille_eq_sram.sv
@@ -2,6 +2,7 @@
 
 module seille_eq_sram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
@@ -11,18 +12,56 @@
   input  logic [63:0] write_mask
 );
 
+  logic read_clock_enable;
+  logic write_clock_enable;
+  logic read_clk;
+  logic write_clk;
+
+  // Open each port's clock only on the edges that its enable takes
+  assign read_clock_enable = read_enable;
+  assign write_clock_enable = write_enable;
+
+  seille_eq_clock_gate u_read_gate (
+    .clk     (clk),
+    .enable  (read_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (read_clk)
+  );
+
+  seille_eq_clock_gate u_write_gate (
+    .clk     (clk),
+    .enable  (write_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (write_clk)
+  );
+
   // The kit's Liberty gives no polarity for the enables or the mask, so
   // both are driven active high (mask bit 1 writes that bit) here alone.
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  (write_mask)
   );
 
+`ifndef SYNTHESIS
+  // Stop on an access whose edge a gate holds
+  // The macro acts only on an edge with its enable high, so a gate may drop
+  // the other edges. A held edge with the enable high would lose a read or
+  // a write, and the outputs would differ only later, if at all.
+  always @(posedge clk) begin
+    if (read_enable === 1'b1 && read_clock_enable !== 1'b1) begin
+      $fatal(1, "%m: read clock held in a cycle that reads");
+    end
+    if (write_enable === 1'b1 && write_clock_enable !== 1'b1) begin
+      $fatal(1, "%m: write clock held in a cycle that writes");
+    end
+  end
+`endif
+
 endmodule
diff -ru a/rtl/seille_eq_storage.sv b/rtl/seille_eq_storage.sv
--- a/rtl/seille_eq_storage.sv
+++ b/rtl/seille_eq_storage.sv
@@ -41,6 +41,7 @@
   seille_eq_history u_history (
     .clk          (clk),
     .rst          (rst),
+    .scan_en      (scan_en),
     .ph_valid     (ph_valid),
     .ph_phase     (ph_phase),
     .ph_sym       (ph_sym),
