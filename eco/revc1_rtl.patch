--- a/rtl/seille_eq.sv
+++ b/rtl/seille_eq.sv
@@ -50,6 +50,7 @@
   logic [111:0] profile_table;
   logic         drop_pulse;
   logic         accept_pulse;
+  logic         clip_set;
   logic         ph_valid;
   logic [1:0]   ph_phase;
   logic [3:0]   ph_sym;
@@ -107,6 +108,7 @@
     .out_s0_q      (out_s0_q),
     .out_s1_i      (out_s1_i),
     .out_s1_q      (out_s1_q),
+    .clip_set      (clip_set),
     .drop_pulse    (drop_pulse),
     .accept_pulse  (accept_pulse),
     .ph_valid      (ph_valid),
@@ -171,6 +173,7 @@
     .hresp           (hresp),
     .drop_pulse      (drop_pulse),
     .accept_pulse    (accept_pulse),
+    .clip_set        (clip_set),
     .ctrl_profile    (ctrl_profile),
     .ctrl_freeze     (ctrl_freeze),
     .profile_table   (profile_table),
--- a/rtl/seille_eq_control.sv
+++ b/rtl/seille_eq_control.sv
@@ -19,6 +19,7 @@
   // Datapath
   input  logic         drop_pulse,
   input  logic         accept_pulse,
+  input  logic         clip_set,
   output logic [3:0]   ctrl_profile,
   output logic         ctrl_freeze,
   output logic [111:0] profile_table,
@@ -35,7 +36,7 @@
   input  logic [31:0]  host_resp_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5E1E, 8'h01, 4'h0, 4'(LINEAR_TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h5E1E, 8'h02, 4'h0, 4'(LINEAR_TAPS)};
 
   logic        kernel;
   logic [5:0]  word;
@@ -49,6 +50,7 @@
   logic        count_enable;
   logic        count_clk;
   logic        drop;
+  logic        clip;
   logic [31:0] symbols;
   logic [31:0] register_rdata;
 
@@ -115,6 +117,17 @@
     end
   end
 
+  // Keep a clip that meets a clearing write
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip <= 1'b0;
+    end else if (clip_set) begin
+      clip <= 1'b1;
+    end else if (register_write && select_status && wdata[2]) begin
+      clip <= 1'b0;
+    end
+  end
+
   // Gate the symbol counter
   assign count_enable = rst || accept_pulse;
 
@@ -141,7 +154,7 @@
       6'd0: register_rdata = ID_VALUE;
       6'd1: register_rdata = {24'd0, ctrl_profile, 3'd0, ctrl_freeze};
       6'd2: register_rdata = {20'd0, mu_nonlinear, 4'd0, mu_linear};
-      6'd3: register_rdata = {30'd0, adapting, drop};
+      6'd3: register_rdata = {29'd0, clip, adapting, drop};
       6'd4: register_rdata = symbols;
       default: begin
         if (select_profile) begin
--- a/rtl/seille_eq_datapath.sv
+++ b/rtl/seille_eq_datapath.sv
@@ -36,7 +36,8 @@
   output logic [13:0]  out_s0_i,
   output logic [13:0]  out_s0_q,
   output logic [13:0]  out_s1_i,
-  output logic [13:0]  out_s1_q
+  output logic [13:0]  out_s1_q,
+  output logic         clip_set
 );
 
   logic [23:0]                   sample_0;
@@ -176,7 +177,8 @@
     .out_s0_i          (out_s0_i),
     .out_s0_q          (out_s0_q),
     .out_s1_i          (out_s1_i),
-    .out_s1_q          (out_s1_q)
+    .out_s1_q          (out_s1_q),
+    .clip_set          (clip_set)
   );
 
   seille_eq_slicer u_slicer (
--- a/rtl/seille_eq_host.sv
+++ b/rtl/seille_eq_host.sv
@@ -25,6 +25,7 @@
   // Datapath
   input  logic         drop_pulse,
   input  logic         accept_pulse,
+  input  logic         clip_set,
   output logic [3:0]   ctrl_profile,
   output logic         ctrl_freeze,
   output logic [111:0] profile_table,
@@ -148,6 +149,7 @@
     .done_rdata      (done_rdata),
     .drop_pulse      (drop_pulse),
     .accept_pulse    (accept_pulse),
+    .clip_set        (clip_set),
     .ctrl_profile    (ctrl_profile),
     .ctrl_freeze     (ctrl_freeze),
     .profile_table   (profile_table),
--- a/rtl/seille_eq_merge_tree.sv
+++ b/rtl/seille_eq_merge_tree.sv
@@ -25,7 +25,8 @@
   output logic [13:0]                   out_s0_i,
   output logic [13:0]                   out_s0_q,
   output logic [13:0]                   out_s1_i,
-  output logic [13:0]                   out_s1_q
+  output logic [13:0]                   out_s1_q,
+  output logic                          clip_set
 );
 
   logic               group_clk;
@@ -55,6 +56,8 @@
   logic signed [27:0] total_im;
   logic [27:0]        rounded;
   logic [27:0]        held;
+  logic               clamp_i;
+  logic               clamp_q;
 
   function automatic logic [13:0] saturate(input logic signed [27:0] value);
     if (value > 28'sd8191) return 14'h1fff;
@@ -132,6 +135,15 @@
   assign total_im = 28'(linear_group_im) + 28'(nonlinear_group_im) + 28'sd4;
   assign rounded = {saturate(total_im >>> 3), saturate(total_re >>> 3)};
 
+  // Flag the parts that saturate() clamps
+  assign clamp_i = (total_re >>> 3) > 28'sd8191 || (total_re >>> 3) < -28'sd8192;
+  assign clamp_q = (total_im >>> 3) > 28'sd8191 || (total_im >>> 3) < -28'sd8192;
+
+  // Register a clamp of a delivered output on the ungated clock
+  always_ff @(posedge clk) begin
+    clip_set <= group_valid && (clamp_i || clamp_q);
+  end
+
   seille_eq_clock_gate u_slice_gate (
     .clk     (clk),
     .enable  (group_valid),
