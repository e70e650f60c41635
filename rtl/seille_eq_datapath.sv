// Seille-EQ datapath

module seille_eq_datapath
  import seille_eq_pkg::LINEAR_SLOTS, seille_eq_pkg::NONLINEAR_UNITS, seille_eq_pkg::PRODUCT_DEPTH;
#(
  parameter int LINEAR_TAPS = seille_eq_pkg::LINEAR_TAPS
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [11:0]  in_s0_i,
  input  logic [11:0]  in_s0_q,
  input  logic [11:0]  in_s1_i,
  input  logic [11:0]  in_s1_q,
  input  logic [3:0]   ctrl_profile,
  input  logic         ctrl_freeze,
  input  logic [111:0] profile_table,
  output logic         drop_pulse,
  output logic         accept_pulse,
  output logic         ph_valid,
  output logic [1:0]   ph_phase,
  output logic [3:0]   ph_sym,
  output logic [3:0]   ph_profile,
  output logic         ph_freeze,
  output logic [255:0] ph_regressor,
  // Lanes of absent linear units are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] kernel,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         err_valid,
  output logic [3:0]   err_sym,
  output logic [29:0]  err_0,
  output logic [29:0]  err_1,
  output logic         out_valid,
  output logic [13:0]  out_s0_i,
  output logic [13:0]  out_s0_q,
  output logic [13:0]  out_s1_i,
  output logic [13:0]  out_s1_q
);

  logic [23:0]                   sample_0;
  logic [23:0]                   sample_1;
  logic                          accept;
  logic [11:1]                   symbol_stage;
  logic                          kernel_next_valid;
  logic [1:0]                    kernel_next_phase;
  logic [3:0]                    result_sym;
  logic [2:0]                    result_code;
  logic [3:0]                    result_shift;
  logic [PRODUCT_DEPTH*24-1:0]   product_tap_0;
  logic [PRODUCT_DEPTH*24-1:0]   product_tap_1;
  logic [LINEAR_TAPS*24-1:0]     linear_tap_0;
  logic [LINEAR_TAPS*24-1:0]     linear_tap_1;
  logic [NONLINEAR_UNITS*32-1:0] term_even;
  logic [NONLINEAR_UNITS*32-1:0] term_odd;
  logic [LINEAR_TAPS*48-1:0]     linear_partial;
  logic [NONLINEAR_UNITS*48-1:0] nonlinear_partial;
  logic                          slice_valid;
  logic                          slice_output;
  logic [27:0]                   slice_y;
  logic [3:0]                    slice_sym;
  logic [2:0]                    slice_code;
  logic [3:0]                    slice_shift;

  if (LINEAR_TAPS < 5 || LINEAR_TAPS > LINEAR_SLOTS) begin : g_taps_check
    $error("LINEAR_TAPS must be 5 to 8");
  end

  seille_eq_capture u_capture (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_s0_i       (in_s0_i),
    .in_s0_q       (in_s0_q),
    .in_s1_i       (in_s1_i),
    .in_s1_q       (in_s1_q),
    .ctrl_profile  (ctrl_profile),
    .ctrl_freeze   (ctrl_freeze),
    .profile_table (profile_table),
    .sample_0      (sample_0),
    .sample_1      (sample_1),
    .accept        (accept),
    .symbol_stage  (symbol_stage),
    .accept_pulse  (accept_pulse),
    .drop_pulse    (drop_pulse),
    .ph_valid      (ph_valid),
    .ph_phase      (ph_phase),
    .ph_sym        (ph_sym),
    .ph_profile    (ph_profile),
    .ph_freeze     (ph_freeze),
    .kernel_next_valid (kernel_next_valid),
    .kernel_next_phase (kernel_next_phase),
    .result_sym    (result_sym),
    .result_code   (result_code),
    .result_shift  (result_shift)
  );

  seille_eq_delay_line #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_delay_line (
    .clk              (clk),
    .scan_en          (scan_en),
    .accept           (accept),
    .symbol_stage     (symbol_stage),
    .sample_0         (sample_0),
    .sample_1         (sample_1),
    .product_tap_0    (product_tap_0),
    .product_tap_1    (product_tap_1),
    .linear_tap_0     (linear_tap_0),
    .linear_tap_1     (linear_tap_1),
    .linear_regressor (ph_regressor[127:0])
  );

  seille_eq_product_generator u_product_generator (
    .clk                 (clk),
    .scan_en             (scan_en),
    .symbol_stage        (symbol_stage),
    .product_tap_0       (product_tap_0),
    .product_tap_1       (product_tap_1),
    .term_even           (term_even),
    .term_odd            (term_odd),
    .nonlinear_regressor (ph_regressor[255:128])
  );

  // Linear unit k is unit index k
  for (genvar k = 0; k < LINEAR_TAPS; k++) begin : g_linear
    seille_eq_linear_unit u_linear (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .kernel_next_valid (kernel_next_valid),
      .kernel_next_odd   (kernel_next_phase[0]),
      .kernel         (kernel[32*k +: 32]),
      .sample_0       (linear_tap_0[24*k +: 24]),
      .sample_1       (linear_tap_1[24*k +: 24]),
      .partial        (linear_partial[48*k +: 48])
    );
  end

  // Nonlinear unit k is unit index 8 + k
  for (genvar k = 0; k < NONLINEAR_UNITS; k++) begin : g_nonlinear
    seille_eq_nonlinear_unit u_nonlinear (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .kernel_next_valid (kernel_next_valid),
      .kernel_next_odd   (kernel_next_phase[0]),
      .kernel         (kernel[32*(LINEAR_SLOTS+k) +: 32]),
      .term_even      (term_even[32*k +: 32]),
      .term_odd       (term_odd[32*k +: 32]),
      .partial        (nonlinear_partial[48*k +: 48])
    );
  end

  seille_eq_merge_tree #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_merge_tree (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .linear_partial    (linear_partial),
    .nonlinear_partial (nonlinear_partial),
    .kernel_next_valid (kernel_next_valid),
    .kernel_next_phase (kernel_next_phase),
    .result_sym        (result_sym),
    .result_code       (result_code),
    .result_shift      (result_shift),
    .slice_valid       (slice_valid),
    .slice_output      (slice_output),
    .slice_y           (slice_y),
    .slice_sym         (slice_sym),
    .slice_code        (slice_code),
    .slice_shift       (slice_shift),
    .out_valid         (out_valid),
    .out_s0_i          (out_s0_i),
    .out_s0_q          (out_s0_q),
    .out_s1_i          (out_s1_i),
    .out_s1_q          (out_s1_q)
  );

  seille_eq_slicer u_slicer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .slice_valid  (slice_valid),
    .slice_output (slice_output),
    .slice_y      (slice_y),
    .slice_sym    (slice_sym),
    .slice_code   (slice_code),
    .slice_shift  (slice_shift),
    .err_valid    (err_valid),
    .err_sym      (err_sym),
    .err_0        (err_0),
    .err_1        (err_1)
  );

endmodule
