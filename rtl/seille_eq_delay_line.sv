// Sample delay line

module seille_eq_delay_line
  import seille_eq_pkg::LINEAR_SLOTS, seille_eq_pkg::PRODUCT_DEPTH, seille_eq_pkg::PHASE_OFFSET, seille_eq_pkg::KERNEL_LATENCY;
#(
  parameter int LINEAR_TAPS = seille_eq_pkg::LINEAR_TAPS
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          accept,
  input  logic [11:1]                   symbol_stage,
  input  logic [23:0]                   sample_0,
  input  logic [23:0]                   sample_1,
  output logic [PRODUCT_DEPTH*24-1:0]   product_tap_0,
  output logic [PRODUCT_DEPTH*24-1:0]   product_tap_1,
  output logic [LINEAR_TAPS*24-1:0]     linear_tap_0,
  output logic [LINEAR_TAPS*24-1:0]     linear_tap_1,
  output logic [LINEAR_SLOTS*16-1:0]    linear_regressor
);

  // The strobe of stage k loads its registers at edge t0 + k + 1
  localparam int TRANSPORT_STAGE = 3;
  localparam int HANDOVER_STAGE = PHASE_OFFSET - 2;
  localparam int LATE_STAGE = PHASE_OFFSET + KERNEL_LATENCY - 2;

  logic                        shift_clk;
  logic                        transport_clk;
  logic                        handover_clk;
  logic                        late_clk;
  logic                        regressor_clk;
  logic [23:0]                 transport_0;
  logic [23:0]                 transport_1;
  logic [23:0]                 handover_0;
  logic [23:0]                 handover_1;
  logic [LINEAR_TAPS*24-1:0]   previous_tap_0;
  logic [LINEAR_TAPS*24-1:0]   previous_tap_1;
  logic                        regressor_load;
  logic                        regressor_odd;
  logic                        regressor_late;

  // Gate each register group to its own strobe
  seille_eq_clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  seille_eq_clock_gate u_transport_gate (
    .clk     (clk),
    .enable  (symbol_stage[TRANSPORT_STAGE]),
    .scan_en (scan_en),
    .gclk    (transport_clk)
  );

  seille_eq_clock_gate u_handover_gate (
    .clk     (clk),
    .enable  (symbol_stage[HANDOVER_STAGE]),
    .scan_en (scan_en),
    .gclk    (handover_clk)
  );

  seille_eq_clock_gate u_late_gate (
    .clk     (clk),
    .enable  (symbol_stage[LATE_STAGE]),
    .scan_en (scan_en),
    .gclk    (late_clk)
  );

  assign regressor_load = |symbol_stage[PHASE_OFFSET+2:PHASE_OFFSET-1];

  seille_eq_clock_gate u_regressor_gate (
    .clk     (clk),
    .enable  (regressor_load),
    .scan_en (scan_en),
    .gclk    (regressor_clk)
  );

  // Shift the product taps once per symbol
  always_ff @(posedge shift_clk) begin
    product_tap_0[23:0] <= sample_0;
    product_tap_1[23:0] <= sample_1;
    for (int d = 1; d < PRODUCT_DEPTH; d++) begin
      product_tap_0[24*d +: 24] <= product_tap_0[24*(d-1) +: 24];
      product_tap_1[24*d +: 24] <= product_tap_1[24*(d-1) +: 24];
    end
  end

  // Carry x[n] to the late line in two hops, since the next symbol may shift four cycles later
  always_ff @(posedge transport_clk) begin
    transport_0 <= product_tap_0[23:0];
    transport_1 <= product_tap_1[23:0];
  end

  always_ff @(posedge handover_clk) begin
    handover_0 <= transport_0;
    handover_1 <= transport_1;
  end

  // Shift the late line for the linear units
  assign previous_tap_0 = {linear_tap_0[LINEAR_TAPS*24-25:0], handover_0};
  assign previous_tap_1 = {linear_tap_1[LINEAR_TAPS*24-25:0], handover_1};

  always_ff @(posedge late_clk) begin
    linear_tap_0 <= previous_tap_0;
    linear_tap_1 <= previous_tap_1;
  end

  // Form the linear regressors of each phase
  assign regressor_odd = symbol_stage[PHASE_OFFSET] | symbol_stage[PHASE_OFFSET+2];

  // Phases 2 and 3 are read after the late line has shifted, so they take the unit's own tap
  assign regressor_late = symbol_stage[PHASE_OFFSET+1] | symbol_stage[PHASE_OFFSET+2];

  for (genvar k = 0; k < LINEAR_SLOTS; k++) begin : g_regressor
    if (k < LINEAR_TAPS) begin : g_present
      always_ff @(posedge regressor_clk) begin
        if (regressor_late && regressor_odd) linear_regressor[16*k +: 16] <= {linear_tap_1[24*k+23 -: 8], linear_tap_1[24*k+11 -: 8]};
        else if (regressor_late) linear_regressor[16*k +: 16] <= {linear_tap_0[24*k+23 -: 8], linear_tap_0[24*k+11 -: 8]};
        else if (regressor_odd) linear_regressor[16*k +: 16] <= {previous_tap_1[24*k+23 -: 8], previous_tap_1[24*k+11 -: 8]};
        else linear_regressor[16*k +: 16] <= {previous_tap_0[24*k+23 -: 8], previous_tap_0[24*k+11 -: 8]};
      end
    end else begin : g_absent
      assign linear_regressor[16*k +: 16] = 16'd0;
    end
  end

endmodule
