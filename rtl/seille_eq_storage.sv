// Kernel store, regressor history and update engine

module seille_eq_storage #(
  parameter int LINEAR_TAPS = seille_eq_pkg::LINEAR_TAPS
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ph_valid,
  input  logic [1:0]   ph_phase,
  input  logic [3:0]   ph_sym,
  input  logic [3:0]   ph_profile,
  input  logic         ph_freeze,
  input  logic [255:0] ph_regressor,
  input  logic         err_valid,
  // The error buffer is indexed by the count modulo 8, so bit 3 is unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   err_sym,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [29:0]  err_0,
  input  logic [29:0]  err_1,
  input  logic [3:0]   mu_linear,
  input  logic [3:0]   mu_nonlinear,
  input  logic         host_req_valid,
  input  logic         host_req_write,
  input  logic [9:0]   host_req_addr,
  input  logic [31:0]  host_req_wdata,
  output logic [511:0] kernel,
  output logic         host_resp_valid,
  output logic [31:0]  host_resp_rdata,
  output logic         adapting
);

  logic        history_read_enable;
  logic [1:0]  history_read_index;
  logic [5:0]  history_read_address;
  logic [63:0] history_read_data;
  logic        update_valid;
  logic [67:0] increment;

  seille_eq_history u_history (
    .clk          (clk),
    .rst          (rst),
    .ph_valid     (ph_valid),
    .ph_phase     (ph_phase),
    .ph_sym       (ph_sym),
    .ph_regressor (ph_regressor),
    .read_enable  (history_read_enable),
    .read_index   (history_read_index),
    .read_address (history_read_address),
    .read_data    (history_read_data)
  );

  seille_eq_update u_update (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .ph_valid             (ph_valid),
    .ph_phase             (ph_phase),
    .ph_sym               (ph_sym),
    .ph_profile           (ph_profile),
    .ph_freeze            (ph_freeze),
    .ph_regressor         (ph_regressor[15:0]),
    .err_valid            (err_valid),
    .err_sym              (err_sym[2:0]),
    .err_0                (err_0),
    .err_1                (err_1),
    .mu_linear            (mu_linear),
    .mu_nonlinear         (mu_nonlinear),
    .history_read_enable  (history_read_enable),
    .history_read_index   (history_read_index),
    .history_read_address (history_read_address),
    .history_read_data    (history_read_data),
    .update_valid         (update_valid),
    .increment            (increment),
    .adapting             (adapting)
  );

  seille_eq_kernel_store #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_kernel_store (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ph_valid        (ph_valid),
    .ph_phase        (ph_phase),
    .update_bank     (ph_sym[2:0]),
    .ph_profile      (ph_profile),
    .update_valid    (update_valid),
    .increment       (increment),
    .host_req_valid  (host_req_valid),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_wdata  (host_req_wdata),
    .kernel          (kernel),
    .host_resp_valid (host_resp_valid),
    .host_resp_rdata (host_resp_rdata)
  );

endmodule
