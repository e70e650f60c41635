// Nonlinear unit

module seille_eq_nonlinear_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        kernel_next_valid,
  input  logic        kernel_next_odd,
  input  logic [31:0] kernel,
  input  logic [31:0] term_even,
  input  logic [31:0] term_odd,
  output logic [47:0] partial
);

  // Rounded kernel part as a sign and up to two shifts of the term
  typedef struct packed {
    logic       negative;
    logic       first_enable;
    logic [3:0] first_shift;
    logic       second_enable;
    logic [3:0] second_shift;
  } centre_t;

  centre_t            centre_re;
  centre_t            centre_im;
  centre_t            rounded_re;
  centre_t            rounded_im;
  logic               round_clk;
  logic               sum_clk;
  logic               partial_clk;
  logic               kernel_valid;
  logic               kernel_odd;
  logic               stage_valid;
  logic               stage_odd;
  logic [31:0]        term;
  logic signed [15:0] term_re;
  logic signed [15:0] term_im;
  logic signed [27:0] first_re;
  logic signed [27:0] first_im;
  logic signed [27:0] real_part [4];
  logic signed [27:0] imag_part [4];
  logic signed [27:0] carry_re;
  logic signed [27:0] carry_im;
  logic signed [27:0] kept_re;
  logic signed [27:0] kept_im;
  logic signed [27:0] sum_re;
  logic signed [27:0] sum_im;

  // Shift the term for one half of a centre, complemented when it is subtracted
  function automatic logic signed [27:0] shifted(input logic signed [15:0] value, input logic enable, input logic [3:0] shift, input logic invert);
    logic signed [27:0] part;
    part = enable ? 28'(value) <<< shift : 28'sd0;
    return invert ? ~part : part;
  endfunction

  // Round both kernel parts as they arrive
  seille_eq_two_term_rounding u_round_re (
    .value         (kernel[15:0]),
    .negative      (rounded_re.negative),
    .first_enable  (rounded_re.first_enable),
    .first_shift   (rounded_re.first_shift),
    .second_enable (rounded_re.second_enable),
    .second_shift  (rounded_re.second_shift)
  );

  seille_eq_two_term_rounding u_round_im (
    .value         (kernel[31:16]),
    .negative      (rounded_im.negative),
    .first_enable  (rounded_im.first_enable),
    .first_shift   (rounded_im.first_shift),
    .second_enable (rounded_im.second_enable),
    .second_shift  (rounded_im.second_shift)
  );

  seille_eq_clock_gate u_round_gate (
    .clk     (clk),
    .enable  (kernel_valid),
    .scan_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk) begin
    centre_re <= rounded_re;
    centre_im <= rounded_im;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_valid <= 1'b0;
      kernel_odd <= 1'b0;
      stage_valid <= 1'b0;
      stage_odd <= 1'b0;
    end else begin
      kernel_valid <= kernel_next_valid;
      kernel_odd <= kernel_next_odd;
      stage_valid <= kernel_valid;
      stage_odd <= kernel_odd;
    end
  end

  // Multiply the term by shifts and adds
  assign term = stage_odd ? term_odd : term_even;
  assign term_re = term[15:0];
  assign term_im = term[31:16];

  // The real part is zr gr - zi gi, the imaginary part zr gi + zi gr
  assign real_part[0] = shifted(term_re, centre_re.first_enable, centre_re.first_shift, centre_re.negative);
  assign real_part[1] = shifted(term_re, centre_re.second_enable, centre_re.second_shift, centre_re.negative);
  assign real_part[2] = shifted(term_im, centre_im.first_enable, centre_im.first_shift, !centre_im.negative);
  assign real_part[3] = shifted(term_im, centre_im.second_enable, centre_im.second_shift, !centre_im.negative);
  assign imag_part[0] = shifted(term_re, centre_im.first_enable, centre_im.first_shift, centre_im.negative);
  assign imag_part[1] = shifted(term_re, centre_im.second_enable, centre_im.second_shift, centre_im.negative);
  assign imag_part[2] = shifted(term_im, centre_re.first_enable, centre_re.first_shift, centre_re.negative);
  assign imag_part[3] = shifted(term_im, centre_re.second_enable, centre_re.second_shift, centre_re.negative);

  // Each complemented pair needs two ones added back
  assign carry_re = 28'({centre_re.negative, 1'b0}) + 28'({!centre_im.negative, 1'b0});
  assign carry_im = 28'({centre_im.negative, 1'b0}) + 28'({centre_re.negative, 1'b0});

  // Add phase 1 or 3 to the kept phase 0 or 2
  assign kept_re = stage_odd ? first_re : 28'sd0;
  assign kept_im = stage_odd ? first_im : 28'sd0;
  assign sum_re = real_part[0] + real_part[1] + real_part[2] + real_part[3] + carry_re + kept_re;
  assign sum_im = imag_part[0] + imag_part[1] + imag_part[2] + imag_part[3] + carry_im + kept_im;

  seille_eq_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (stage_valid && !stage_odd),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    first_re <= sum_re;
    first_im <= sum_im;
  end

  seille_eq_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (stage_valid && stage_odd),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  // The sum fits in 21 bits after the shift, so sat_24 is a sign extension
  always_ff @(posedge partial_clk) begin
    partial[23:0] <= 24'(sum_re >>> 7);
    partial[47:24] <= 24'(sum_im >>> 7);
  end

endmodule
