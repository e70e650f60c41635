--- a/rtl/seille_eq.sv
+++ b/rtl/seille_eq.sv
@@ -51,6 +51,8 @@
   logic         drop_pulse;
   logic         accept_pulse;
   logic         clip_set;
+  logic [15:0]  mse_0;
+  logic [15:0]  mse_1;
   logic         ph_valid;
   logic [1:0]   ph_phase;
   logic [3:0]   ph_sym;
@@ -109,6 +111,8 @@
     .out_s1_i      (out_s1_i),
     .out_s1_q      (out_s1_q),
     .clip_set      (clip_set),
+    .mse_0         (mse_0),
+    .mse_1         (mse_1),
     .drop_pulse    (drop_pulse),
     .accept_pulse  (accept_pulse),
     .ph_valid      (ph_valid),
@@ -174,6 +178,8 @@
     .drop_pulse      (drop_pulse),
     .accept_pulse    (accept_pulse),
     .clip_set        (clip_set),
+    .mse_0           (mse_0),
+    .mse_1           (mse_1),
     .ctrl_profile    (ctrl_profile),
     .ctrl_freeze     (ctrl_freeze),
     .profile_table   (profile_table),
--- a/rtl/seille_eq_ahb_slave.sv
+++ b/rtl/seille_eq_ahb_slave.sv
@@ -41,7 +41,7 @@
 
   // Decode the address phase
   assign word = haddr[7:2];
-  assign register_hit = (haddr[15:8] == 8'h00) && ((word <= 6'd4) || (word[5:4] == 2'b01));
+  assign register_hit = (haddr[15:8] == 8'h00) && ((word <= 6'd6) || (word[5:4] == 2'b01));
   assign kernel_hit = haddr[15:12] == 4'h1;
   assign legal = (hsize == 3'b010) && (haddr[1:0] == 2'b00) && (register_hit || kernel_hit);
   assign taken = hsel && (htrans == 2'b10 || htrans == 2'b11) && hready;
--- a/rtl/seille_eq_control.sv
+++ b/rtl/seille_eq_control.sv
@@ -20,6 +20,8 @@
   input  logic         drop_pulse,
   input  logic         accept_pulse,
   input  logic         clip_set,
+  input  logic [15:0]  mse_0,
+  input  logic [15:0]  mse_1,
   output logic [3:0]   ctrl_profile,
   output logic         ctrl_freeze,
   output logic [111:0] profile_table,
@@ -36,7 +38,7 @@
   input  logic [31:0]  host_resp_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5E1E, 8'h02, 4'h0, 4'(LINEAR_TAPS)};
+  localparam logic [31:0] ID_VALUE = {16'h5E1E, 8'h03, 4'h0, 4'(LINEAR_TAPS)};
 
   logic        kernel;
   logic [5:0]  word;
@@ -156,6 +158,8 @@
       6'd2: register_rdata = {20'd0, mu_nonlinear, 4'd0, mu_linear};
       6'd3: register_rdata = {29'd0, clip, adapting, drop};
       6'd4: register_rdata = symbols;
+      6'd5: register_rdata = {16'd0, mse_0};
+      6'd6: register_rdata = {16'd0, mse_1};
       default: begin
         if (select_profile) begin
           register_rdata = {20'd0, profile_table[7*word[3:0]+3 +: 4], 5'd0, profile_table[7*word[3:0] +: 3]};
--- a/rtl/seille_eq_datapath.sv
+++ b/rtl/seille_eq_datapath.sv
@@ -37,7 +37,9 @@
   output logic [13:0]  out_s0_q,
   output logic [13:0]  out_s1_i,
   output logic [13:0]  out_s1_q,
-  output logic         clip_set
+  output logic         clip_set,
+  output logic [15:0]  mse_0,
+  output logic [15:0]  mse_1
 );
 
   logic [23:0]                   sample_0;
@@ -63,6 +65,8 @@
   logic [3:0]                    slice_sym;
   logic [2:0]                    slice_code;
   logic [3:0]                    slice_shift;
+  logic                          error_ready;
+  logic [3:0]                    error_shift;
 
   if (LINEAR_TAPS < 5 || LINEAR_TAPS > LINEAR_SLOTS) begin : g_taps_check
     $error("LINEAR_TAPS must be 5 to 8");
@@ -194,7 +198,23 @@
     .err_valid    (err_valid),
     .err_sym      (err_sym),
     .err_0        (err_0),
-    .err_1        (err_1)
+    .err_1        (err_1),
+    .error_ready  (error_ready),
+    .error_shift  (error_shift)
+  );
+
+  seille_eq_link_quality #(
+    .LINEAR_TAPS (LINEAR_TAPS)
+  ) u_link_quality (
+    .clk         (clk),
+    .rst         (rst),
+    .error_ready (error_ready),
+    .error_shift (error_shift),
+    .err_valid   (err_valid),
+    .err_0       (err_0),
+    .err_1       (err_1),
+    .mse_0       (mse_0),
+    .mse_1       (mse_1)
   );
 
 endmodule
--- a/rtl/seille_eq_host.sv
+++ b/rtl/seille_eq_host.sv
@@ -26,6 +26,8 @@
   input  logic         drop_pulse,
   input  logic         accept_pulse,
   input  logic         clip_set,
+  input  logic [15:0]  mse_0,
+  input  logic [15:0]  mse_1,
   output logic [3:0]   ctrl_profile,
   output logic         ctrl_freeze,
   output logic [111:0] profile_table,
@@ -150,6 +152,8 @@
     .drop_pulse      (drop_pulse),
     .accept_pulse    (accept_pulse),
     .clip_set        (clip_set),
+    .mse_0           (mse_0),
+    .mse_1           (mse_1),
     .ctrl_profile    (ctrl_profile),
     .ctrl_freeze     (ctrl_freeze),
     .profile_table   (profile_table),
--- a/rtl/seille_eq_link_quality.sv
+++ b/rtl/seille_eq_link_quality.sv
@@ -0,0 +1,132 @@
+// Link-quality measure
+
+module seille_eq_link_quality #(
+  parameter int LINEAR_TAPS = seille_eq_pkg::LINEAR_TAPS
+) (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        error_ready,
+  input  logic [3:0]  error_shift,
+  input  logic        err_valid,
+  input  logic [29:0] err_0,
+  input  logic [29:0] err_1,
+  output logic [15:0] mse_0,
+  output logic [15:0] mse_1
+);
+
+  localparam int SKIPPED_SYMBOLS = (LINEAR_TAPS > 4 ? LINEAR_TAPS : 4) - 1;
+
+  logic [3:0]         shift;
+  logic [5:0]         step;
+  logic signed [14:0] error;
+  logic signed [18:0] scaled;
+  logic signed [7:0]  part;
+  logic [14:0]        square;
+  logic [15:0]        energy;
+  logic [2:0]         skipped;
+  logic               counted;
+  logic [23:0]        average_0;
+  logic [23:0]        average_1;
+
+  // Limit a part to 8 bits
+  function automatic logic [7:0] saturate(input logic signed [18:0] value);
+    if (value > 19'sd127) return 8'h7f;
+    if (value < -19'sd128) return 8'h80;
+    return value[7:0];
+  endfunction
+
+  // Move an average toward the energy, rounded away from zero
+  // Rounded so, the step (256 w - M) / 256 equals w - M[23:8], less one when
+  // w <= M[23:8] and M[7:0] is not 0. This saves a 25-bit subtraction ahead
+  // of the final adder.
+  function automatic logic [23:0] approach(input logic [23:0] average, input logic [15:0] target);
+    logic below;
+    below = target <= average[23:8] && average[7:0] != 8'd0;
+    return average + 24'(target) - 24'(average[23:8]) - 24'(below);
+  endfunction
+
+  // Take the shift of the symbol whose errors load next
+  always_ff @(posedge clk) begin
+    if (error_ready) begin
+      shift <= error_shift;
+    end
+  end
+
+  // Track the cycles of each symbol
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      step <= 6'd0;
+    end else begin
+      step <= {step[4:0], err_valid};
+    end
+  end
+
+  // Select output 0 I, output 0 Q, output 1 I, output 1 Q in turn
+  always_comb begin
+    error = err_0[14:0];
+    if (step[0]) error = err_0[29:15];
+    if (step[1]) error = err_1[14:0];
+    if (step[2]) error = err_1[29:15];
+  end
+
+  // Scale to 1/16 of the half spacing
+  // Shifting left by 4 first lets one right shift serve all 16 profile
+  // shifts, and no bit is lost for shifts of 0 to 3.
+  assign scaled = (19'(error) <<< 4) >>> shift;
+
+  always_ff @(posedge clk) begin
+    if (err_valid || step[0] || step[1] || step[2]) begin
+      part <= saturate(scaled);
+    end
+  end
+
+  // Square the part
+  always_ff @(posedge clk) begin
+    if (step[0] || step[1] || step[2] || step[3]) begin
+      square <= 15'(15'(part) * 15'(part));
+    end
+  end
+
+  // Sum I and Q of each output
+  always_ff @(posedge clk) begin
+    if (step[1] || step[3]) begin
+      energy <= 16'(square);
+    end else if (step[2] || step[4]) begin
+      energy <= energy + 16'(square);
+    end
+  end
+
+  // Skip the first symbols after a core reset
+  // A symbol is counted at its last update, so that both averages of one
+  // symbol see the same count.
+  assign counted = skipped == 3'(SKIPPED_SYMBOLS);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      skipped <= 3'd0;
+    end else if (step[5] && !counted) begin
+      skipped <= skipped + 3'd1;
+    end
+  end
+
+  // Update the averages
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      average_0 <= 24'd0;
+    end else if (step[3] && counted) begin
+      average_0 <= approach(average_0, energy);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      average_1 <= 24'd0;
+    end else if (step[5] && counted) begin
+      average_1 <= approach(average_1, energy);
+    end
+  end
+
+  assign mse_0 = average_0[23:8];
+  assign mse_1 = average_1[23:8];
+
+endmodule
--- a/rtl/seille_eq_slicer.sv
+++ b/rtl/seille_eq_slicer.sv
@@ -15,7 +15,9 @@
   output logic        err_valid,
   output logic [3:0]  err_sym,
   output logic [29:0] err_0,
-  output logic [29:0] err_1
+  output logic [29:0] err_1,
+  output logic        error_ready,
+  output logic [3:0]  error_shift
 );
 
   // Axis state from level to error
@@ -47,7 +49,6 @@
   logic        level_valid;
   logic        choice_valid;
   logic        cost_valid;
-  logic        error_ready;
   logic        level_output;
   logic [3:0]  level_sym;
   logic [2:0]  level_code;
@@ -213,6 +214,11 @@
   // Hold the error of output 0 and send both with one pulse
   assign error_ready = cost_valid && cost_output;
 
+  // Pass on the shift of output 1 with error_ready
+  // Output 0 of the next symbol reaches the choice stage one edge after
+  // error_ready, so choice_shift still belongs to this symbol.
+  assign error_shift = choice_shift;
+
   seille_eq_clock_gate u_hold_gate (
     .clk     (clk),
     .enable  (cost_valid && !cost_output),
