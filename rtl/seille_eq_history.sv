// Regressor history

module seille_eq_history (
  input  logic         clk,
  input  logic         rst,
  input  logic         ph_valid,
  input  logic [1:0]   ph_phase,
  input  logic [3:0]   ph_sym,
  input  logic [255:0] ph_regressor,
  input  logic         read_enable,
  input  logic [1:0]   read_index,
  input  logic [5:0]   read_address,
  output logic [63:0]  read_data
);

  logic        write_enable;
  logic [1:0]  index_q;
  logic [63:0] bank_data [4];
  logic [255:0] packed_regressor;

  // Write every phase, read one bank for the update
  assign write_enable = ph_valid & ~rst;

  // Pack the regressors by kernel SRAM and half
  for (genvar unit = 0; unit < 16; unit++) begin : g_lane
    assign packed_regressor[32*seille_eq_pkg::unit_bank(unit)+16*seille_eq_pkg::unit_half(unit) +: 16] = ph_regressor[16*unit +: 16];
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank
    seille_eq_sram u_sram (
      .clk           (clk),
      .read_enable   (read_enable && read_index == 2'(i)),
      .read_address  (read_address),
      .read_data     (bank_data[i]),
      .write_enable  (write_enable),
      .write_address ({ph_sym, ph_phase}),
      .write_data    (packed_regressor[64*i +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  always_ff @(posedge clk) begin
    index_q <= read_index;
  end

  assign read_data = bank_data[index_q];

endmodule
