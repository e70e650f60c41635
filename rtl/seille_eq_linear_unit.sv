// Linear MAC unit

module seille_eq_linear_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        kernel_next_valid,
  input  logic        kernel_next_odd,
  input  logic [31:0] kernel,
  input  logic [23:0] sample_0,
  input  logic [23:0] sample_1,
  output logic [47:0] partial
);

  logic               operand_clk;
  logic               product_clk;
  logic               sum_clk;
  logic               partial_clk;
  logic               kernel_valid;
  logic               kernel_odd;
  logic               stage_valid;
  logic               stage_odd;
  logic [23:0]        operand;
  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;
  logic signed [15:0] kernel_re;
  logic signed [15:0] kernel_im;
  logic signed [28:0] product_re;
  logic signed [28:0] product_im;
  logic signed [28:0] first_re;
  logic signed [28:0] first_im;
  logic signed [29:0] sum_re;
  logic signed [29:0] sum_im;

  // Pick x[n-k] of this phase's stream a cycle ahead of the kernel
  seille_eq_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (kernel_next_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= kernel_next_odd ? sample_1 : sample_0;
  end

  // Multiply it by the kernel
  assign sample_re = operand[11:0];
  assign sample_im = operand[23:12];
  assign kernel_re = kernel[15:0];
  assign kernel_im = kernel[31:16];

  seille_eq_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (kernel_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re <= sample_re * kernel_re - sample_im * kernel_im;
    product_im <= sample_re * kernel_im + sample_im * kernel_re;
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

  // Keep phase 0 or 2, add phase 1 or 3
  seille_eq_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (stage_valid && !stage_odd),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    first_re <= product_re;
    first_im <= product_im;
  end

  assign sum_re = 30'(first_re) + 30'(product_re);
  assign sum_im = 30'(first_im) + 30'(product_im);

  seille_eq_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (stage_valid && stage_odd),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  // The sum fits in 21 bits after the shift, so sat_24 is a sign extension
  always_ff @(posedge partial_clk) begin
    partial[23:0] <= 24'(sum_re >>> 9);
    partial[47:24] <= 24'(sum_im >>> 9);
  end

endmodule
