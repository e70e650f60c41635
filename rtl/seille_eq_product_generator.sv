// Third-order product generator

module seille_eq_product_generator
  import seille_eq_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic [11:1]                     symbol_stage,
  input  logic [PRODUCT_DEPTH*24-1:0]     product_tap_0,
  input  logic [PRODUCT_DEPTH*24-1:0]     product_tap_1,
  output logic [NONLINEAR_UNITS*32-1:0]   term_even,
  output logic [NONLINEAR_UNITS*32-1:0]   term_odd,
  output logic [NONLINEAR_UNITS*16-1:0]   nonlinear_regressor
);

  localparam int MULTIPLIERS = PRODUCTS / 2;

  logic                      operand_clk;
  logic                      multiply_clk;
  logic                      held_clk;
  logic                      product_clk;
  logic                      term_clk;
  logic                      regressor_clk;
  logic                      operand_load;
  logic                      multiply_load;
  logic                      regressor_load;
  logic                      regressor_odd;
  logic [MULTIPLIERS*32-1:0] operand_a;
  logic [MULTIPLIERS*24-1:0] operand_b;
  logic                      conjugate;
  logic [MULTIPLIERS*32-1:0] result;
  logic [MULTIPLIERS*32-1:0] held;
  logic [PRODUCTS*32-1:0]    product;

  function automatic logic [23:0] tap(input logic [PRODUCT_DEPTH*24-1:0] tap_0, input logic [PRODUCT_DEPTH*24-1:0] tap_1, input int stream, input int delay);
    return stream == 0 ? tap_0[24*delay +: 24] : tap_1[24*delay +: 24];
  endfunction

  // Scale x_a by 4, so that the first multiply, like the second, rounds away 11 bits
  function automatic logic [31:0] widen(input logic [23:0] sample);
    return {{2{sample[23]}}, sample[23:12], 2'b00, {2{sample[11]}}, sample[11:0], 2'b00};
  endfunction

  // Saturate floor(z / 2^6) to 8 bits
  function automatic logic [7:0] regressor(input logic [9:0] term);
    if (term[9:7] == 3'b000 || term[9:7] == 3'b111) return term[7:0];
    return term[9] ? 8'h80 : 8'h7f;
  endfunction

  // Gate each register group to its own strobe
  assign operand_load = |symbol_stage[4:1];
  assign multiply_load = |symbol_stage[5:2];
  assign regressor_load = |symbol_stage[PHASE_OFFSET+2:PHASE_OFFSET-1];

  seille_eq_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (operand_load),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  seille_eq_clock_gate u_multiply_gate (
    .clk     (clk),
    .enable  (multiply_load),
    .scan_en (scan_en),
    .gclk    (multiply_clk)
  );

  seille_eq_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (symbol_stage[5]),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  seille_eq_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (symbol_stage[PHASE_OFFSET-2]),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  seille_eq_clock_gate u_term_gate (
    .clk     (clk),
    .enable  (symbol_stage[PHASE_OFFSET+KERNEL_LATENCY]),
    .scan_en (scan_en),
    .gclk    (term_clk)
  );

  seille_eq_clock_gate u_regressor_gate (
    .clk     (clk),
    .enable  (regressor_load),
    .scan_en (scan_en),
    .gclk    (regressor_clk)
  );

  // Form products q and q+4 on multiplier q, both first multiplies before the second ones
  for (genvar q = 0; q < MULTIPLIERS; q++) begin : g_multiplier
    localparam int FIRST = q;
    localparam int SECOND = q + MULTIPLIERS;

    always_ff @(posedge operand_clk) begin
      if (symbol_stage[1]) begin
        operand_a[32*q +: 32] <= widen(tap(product_tap_0, product_tap_1, PRODUCT_TABLE[FIRST][A_STREAM], PRODUCT_TABLE[FIRST][A_DELAY]));
        operand_b[24*q +: 24] <= tap(product_tap_0, product_tap_1, PRODUCT_TABLE[FIRST][B_STREAM], PRODUCT_TABLE[FIRST][B_DELAY]);
      end else if (symbol_stage[2]) begin
        operand_a[32*q +: 32] <= widen(tap(product_tap_0, product_tap_1, PRODUCT_TABLE[SECOND][A_STREAM], PRODUCT_TABLE[SECOND][A_DELAY]));
        operand_b[24*q +: 24] <= tap(product_tap_0, product_tap_1, PRODUCT_TABLE[SECOND][B_STREAM], PRODUCT_TABLE[SECOND][B_DELAY]);
      end else if (symbol_stage[3]) begin
        operand_a[32*q +: 32] <= result[32*q +: 32];
        operand_b[24*q +: 24] <= tap(product_tap_0, product_tap_1, PRODUCT_TABLE[FIRST][C_STREAM], PRODUCT_TABLE[FIRST][C_DELAY]);
      end else begin
        operand_a[32*q +: 32] <= result[32*q +: 32];
        operand_b[24*q +: 24] <= tap(product_tap_0, product_tap_1, PRODUCT_TABLE[SECOND][C_STREAM], PRODUCT_TABLE[SECOND][C_DELAY]);
      end
    end

    seille_eq_complex_multiplier u_multiplier (
      .clk       (multiply_clk),
      .a         (operand_a[32*q +: 32]),
      .b         (operand_b[24*q +: 24]),
      .conjugate (conjugate),
      .result    (result[32*q +: 32])
    );

    // Hold product q for one cycle so that all eight load together
    always_ff @(posedge held_clk) begin
      held[32*q +: 32] <= result[32*q +: 32];
    end

    always_ff @(posedge product_clk) begin
      product[32*FIRST +: 32] <= held[32*q +: 32];
      product[32*SECOND +: 32] <= result[32*q +: 32];
    end
  end

  always_ff @(posedge operand_clk) begin
    conjugate <= symbol_stage[3] | symbol_stage[4];
  end

  // Present p_j[n] and p_j[n-1] to the nonlinear units
  always_ff @(posedge term_clk) begin
    term_even <= product;
    term_odd <= term_even;
  end

  // Form the nonlinear regressors of each phase
  // Odd phases take p_j[n-1] from the term registers, which load p_j[n] only after phase 3.
  assign regressor_odd = symbol_stage[PHASE_OFFSET] | symbol_stage[PHASE_OFFSET+2];

  always_ff @(posedge regressor_clk) begin
    for (int k = 0; k < NONLINEAR_UNITS; k++) begin
      if (regressor_odd) begin
        nonlinear_regressor[16*k +: 16] <= {regressor(term_even[32*k+22 +: 10]), regressor(term_even[32*k+6 +: 10])};
      end else begin
        nonlinear_regressor[16*k +: 16] <= {regressor(product[32*k+22 +: 10]), regressor(product[32*k+6 +: 10])};
      end
    end
  end

endmodule
