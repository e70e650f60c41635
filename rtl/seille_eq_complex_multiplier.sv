// Rounding complex multiplier

module seille_eq_complex_multiplier (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [23:0] b,
  input  logic        conjugate,
  output logic [31:0] result
);

  // Each byte of a is multiplied apart, so that the two stages share the work
  logic signed [8:0]  a_re_low;
  logic signed [8:0]  a_im_low;
  logic signed [7:0]  a_re_high;
  logic signed [7:0]  a_im_high;
  logic signed [11:0] b_re;
  logic signed [11:0] b_im;
  logic signed [20:0] low_re;
  logic signed [20:0] low_im;
  logic signed [20:0] high_re;
  logic signed [20:0] high_im;

  // The bits below the output LSB only feed the rounding carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [28:0] product_re;
  logic signed [28:0] product_im;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) return value[15:0];
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

  assign a_re_low = {1'b0, a[7:0]};
  assign a_im_low = {1'b0, a[23:16]};
  assign a_re_high = a[15:8];
  assign a_im_high = a[31:24];
  assign b_re = b[11:0];
  assign b_im = b[23:12];

  // Multiply the low and the high bytes
  always_ff @(posedge clk) begin
    if (conjugate) begin
      low_re <= a_re_low * b_re + a_im_low * b_im;
      low_im <= a_im_low * b_re - a_re_low * b_im;
      high_re <= a_re_high * b_re + a_im_high * b_im;
      high_im <= a_im_high * b_re - a_re_high * b_im;
    end else begin
      low_re <= a_re_low * b_re - a_im_low * b_im;
      low_im <= a_im_low * b_re + a_re_low * b_im;
      high_re <= a_re_high * b_re - a_im_high * b_im;
      high_im <= a_im_high * b_re + a_re_high * b_im;
    end
  end

  // Join the bytes and add half an output LSB
  assign product_re = (29'(high_re) <<< 8) + 29'(low_re) + 29'sd1024;
  assign product_im = (29'(high_im) <<< 8) + 29'(low_im) + 29'sd1024;

  // Drop 11 bits and saturate to 16
  assign result[15:0] = saturate(product_re[28:11]);
  assign result[31:16] = saturate(product_im[28:11]);

endmodule
