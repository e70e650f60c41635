// Merge tree and output registers

module seille_eq_merge_tree
  import seille_eq_pkg::NONLINEAR_UNITS;
#(
  parameter int LINEAR_TAPS = seille_eq_pkg::LINEAR_TAPS
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [LINEAR_TAPS*48-1:0]     linear_partial,
  input  logic [NONLINEAR_UNITS*48-1:0] nonlinear_partial,
  input  logic                          kernel_next_valid,
  input  logic [1:0]                    kernel_next_phase,
  input  logic [3:0]                    result_sym,
  input  logic [2:0]                    result_code,
  input  logic [3:0]                    result_shift,
  output logic                          slice_valid,
  output logic                          slice_output,
  output logic [27:0]                   slice_y,
  output logic [3:0]                    slice_sym,
  output logic [2:0]                    slice_code,
  output logic [3:0]                    slice_shift,
  output logic                          out_valid,
  output logic [13:0]                   out_s0_i,
  output logic [13:0]                   out_s0_q,
  output logic [13:0]                   out_s1_i,
  output logic [13:0]                   out_s1_q
);

  logic               group_clk;
  logic               kernel_valid;
  logic               kernel_output;
  logic               unit_valid;
  logic               unit_output;
  logic               partial_valid;
  logic               partial_output;
  logic               slice_clk;
  logic               hold_clk;
  logic               out_clk;
  logic               group_valid;
  logic               group_output;
  logic [3:0]         group_sym;
  logic [2:0]         group_code;
  logic [3:0]         group_shift;
  logic signed [26:0] linear_sum_re;
  logic signed [26:0] linear_sum_im;
  logic signed [26:0] nonlinear_sum_re;
  logic signed [26:0] nonlinear_sum_im;
  logic signed [26:0] linear_group_re;
  logic signed [26:0] linear_group_im;
  logic signed [26:0] nonlinear_group_re;
  logic signed [26:0] nonlinear_group_im;
  logic signed [27:0] total_re;
  logic signed [27:0] total_im;
  logic [27:0]        rounded;
  logic [27:0]        held;

  function automatic logic [13:0] saturate(input logic signed [27:0] value);
    if (value > 28'sd8191) return 14'h1fff;
    if (value < -28'sd8192) return 14'h2000;
    return value[13:0];
  endfunction

  // Partial sums are ready two cycles after the kernel of phase 1 or 3
  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_valid <= 1'b0;
      kernel_output <= 1'b0;
      unit_valid <= 1'b0;
      unit_output <= 1'b0;
      partial_valid <= 1'b0;
      partial_output <= 1'b0;
      group_valid <= 1'b0;
      group_output <= 1'b0;
      slice_valid <= 1'b0;
      slice_output <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      kernel_valid <= kernel_next_valid && kernel_next_phase[0];
      kernel_output <= kernel_next_phase[1];
      unit_valid <= kernel_valid;
      unit_output <= kernel_output;
      partial_valid <= unit_valid;
      partial_output <= unit_output;
      group_valid <= partial_valid;
      group_output <= partial_output;
      slice_valid <= group_valid;
      slice_output <= group_output;
      out_valid <= group_valid && group_output;
    end
  end

  // Add the linear and the nonlinear partial sums apart
  always_comb begin
    linear_sum_re = '0;
    linear_sum_im = '0;
    for (int k = 0; k < LINEAR_TAPS; k++) begin
      linear_sum_re = linear_sum_re + 27'(signed'(linear_partial[48*k +: 24]));
      linear_sum_im = linear_sum_im + 27'(signed'(linear_partial[48*k+24 +: 24]));
    end
  end

  always_comb begin
    nonlinear_sum_re = '0;
    nonlinear_sum_im = '0;
    for (int k = 0; k < NONLINEAR_UNITS; k++) begin
      nonlinear_sum_re = nonlinear_sum_re + 27'(signed'(nonlinear_partial[48*k +: 24]));
      nonlinear_sum_im = nonlinear_sum_im + 27'(signed'(nonlinear_partial[48*k+24 +: 24]));
    end
  end

  seille_eq_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (partial_valid),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    linear_group_re <= linear_sum_re;
    linear_group_im <= linear_sum_im;
    nonlinear_group_re <= nonlinear_sum_re;
    nonlinear_group_im <= nonlinear_sum_im;
    group_sym <= result_sym;
    group_code <= result_code;
    group_shift <= result_shift;
  end

  // Round to the output LSB and saturate to 14 bits
  assign total_re = 28'(linear_group_re) + 28'(nonlinear_group_re) + 28'sd4;
  assign total_im = 28'(linear_group_im) + 28'(nonlinear_group_im) + 28'sd4;
  assign rounded = {saturate(total_im >>> 3), saturate(total_re >>> 3)};

  seille_eq_clock_gate u_slice_gate (
    .clk     (clk),
    .enable  (group_valid),
    .scan_en (scan_en),
    .gclk    (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_y <= rounded;
    slice_sym <= group_sym;
    slice_code <= group_code;
    slice_shift <= group_shift;
  end

  // Hold output 0 until output 1 is ready
  seille_eq_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (group_valid && !group_output),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held <= rounded;
  end

  // A core reset keeps the outputs: the gate stays shut on the edge at which
  // the reset acts, as out_valid is cleared there
  seille_eq_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (group_valid && group_output && !rst),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_s0_i <= held[13:0];
    out_s0_q <= held[27:14];
    out_s1_i <= rounded[13:0];
    out_s1_q <= rounded[27:14];
  end

endmodule
