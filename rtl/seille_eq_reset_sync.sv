// Reset synchronizer

module seille_eq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_early
);

  logic [1:0] release_n;
  logic [1:0] align_n;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_n <= 2'b00;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // Two flops without reset also move the assertion onto a clock edge, so no
  // synchronous logic or clock-gate enable sees the reset change mid-cycle.
  always_ff @(posedge clk) begin
    align_n <= {align_n[0], release_n[1]};
  end

  // Hand the reset to the tester in scan
  // A kit AO22 keeps the bypass apart: written as a mux, synthesis merged it
  // into one gate on which the raw reset still reached the control flops
  // with test_mode at 0.
  logic test_mode_n;
  logic rst_select_n;

  assign test_mode_n = !test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (align_n[1]),
    .Y  (rst_select_n)
  );

  assign rst = !rst_select_n;

  // The reset from its fall on: the first stages clear at once, however short
  // the reset, and hold it until the synchronized reset has taken over. Logic
  // that must stop within the cycle of the fall reads it as data.
  assign rst_early = !release_n[1] || rst;

endmodule
