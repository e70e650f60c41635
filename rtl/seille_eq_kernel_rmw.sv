// Kernel read-modify-write adders

module seille_eq_kernel_rmw #(
  parameter bit NONLINEAR = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [63:0] read_data,
  input  logic [67:0] increment,
  output logic [63:0] write_data
);

  localparam logic signed [17:0] UPPER = NONLINEAR ? 18'sd14335 : 18'sd32767;
  localparam logic signed [17:0] LOWER = NONLINEAR ? -18'sd14335 : -18'sd32768;

  logic        gated_clk;
  logic [63:0] saturated;

  seille_eq_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable | rst),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Add and clamp each part
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic signed [15:0] kernel_part;
    logic signed [16:0] increment_part;
    logic signed [17:0] sum;

    assign kernel_part = read_data[16*part +: 16];
    assign increment_part = increment[17*part +: 17];
    assign sum = 18'(kernel_part) + 18'(increment_part);

    always_comb begin
      if (sum > UPPER) begin
        saturated[16*part +: 16] = UPPER[15:0];
      end else if (sum < LOWER) begin
        saturated[16*part +: 16] = LOWER[15:0];
      end else begin
        saturated[16*part +: 16] = sum[15:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    write_data <= saturated;
  end

endmodule
