// Seille-EQ top

module seille_eq #(
  parameter int LINEAR_TAPS = seille_eq_pkg::LINEAR_TAPS
) (
  // Samples
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_s0_i,
  input  logic [11:0] in_s0_q,
  input  logic [11:0] in_s1_i,
  input  logic [11:0] in_s1_q,

  // Equalized outputs
  output logic        out_valid,
  output logic [13:0] out_s0_i,
  output logic [13:0] out_s0_q,
  output logic [13:0] out_s1_i,
  output logic [13:0] out_s1_q,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic         core_rst;
  logic         fabric_rst;
  logic         fabric_rst_early;
  logic [3:0]   ctrl_profile;
  logic         ctrl_freeze;
  logic [111:0] profile_table;
  logic         drop_pulse;
  logic         accept_pulse;
  logic         ph_valid;
  logic [1:0]   ph_phase;
  logic [3:0]   ph_sym;
  logic [3:0]   ph_profile;
  logic         ph_freeze;
  logic [255:0] ph_regressor;
  logic [511:0] kernel;
  logic         err_valid;
  logic [3:0]   err_sym;
  logic [29:0]  err_0;
  logic [29:0]  err_1;
  logic [3:0]   mu_linear;
  logic [3:0]   mu_nonlinear;
  logic         adapting;
  logic         host_req_valid;
  logic         host_req_write;
  logic [9:0]   host_req_addr;
  logic [31:0]  host_req_wdata;
  logic         host_resp_valid;
  logic [31:0]  host_resp_rdata;

  // Reset synchronizers
  seille_eq_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst),
    .rst_early ()
  );

  seille_eq_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst       (fabric_rst),
    .rst_early (fabric_rst_early)
  );

  seille_eq_datapath #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_datapath (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_s0_i       (in_s0_i),
    .in_s0_q       (in_s0_q),
    .in_s1_i       (in_s1_i),
    .in_s1_q       (in_s1_q),
    .ctrl_profile  (ctrl_profile),
    .ctrl_freeze   (ctrl_freeze),
    .profile_table (profile_table),
    .out_valid     (out_valid),
    .out_s0_i      (out_s0_i),
    .out_s0_q      (out_s0_q),
    .out_s1_i      (out_s1_i),
    .out_s1_q      (out_s1_q),
    .drop_pulse    (drop_pulse),
    .accept_pulse  (accept_pulse),
    .ph_valid      (ph_valid),
    .ph_phase      (ph_phase),
    .ph_sym        (ph_sym),
    .ph_profile    (ph_profile),
    .ph_freeze     (ph_freeze),
    .ph_regressor  (ph_regressor),
    .kernel        (kernel),
    .err_valid     (err_valid),
    .err_sym       (err_sym),
    .err_0         (err_0),
    .err_1         (err_1)
  );

  seille_eq_storage #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_storage (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .ph_valid        (ph_valid),
    .ph_phase        (ph_phase),
    .ph_sym          (ph_sym),
    .ph_profile      (ph_profile),
    .ph_freeze       (ph_freeze),
    .ph_regressor    (ph_regressor),
    .err_valid       (err_valid),
    .err_sym         (err_sym),
    .err_0           (err_0),
    .err_1           (err_1),
    .mu_linear       (mu_linear),
    .mu_nonlinear    (mu_nonlinear),
    .host_req_valid  (host_req_valid),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_wdata  (host_req_wdata),
    .kernel          (kernel),
    .host_resp_valid (host_resp_valid),
    .host_resp_rdata (host_resp_rdata),
    .adapting        (adapting)
  );

  seille_eq_host #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_host (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .hclk            (hclk),
    .fabric_rst      (fabric_rst),
    .fabric_rst_early (fabric_rst_early),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .drop_pulse      (drop_pulse),
    .accept_pulse    (accept_pulse),
    .ctrl_profile    (ctrl_profile),
    .ctrl_freeze     (ctrl_freeze),
    .profile_table   (profile_table),
    .mu_linear       (mu_linear),
    .mu_nonlinear    (mu_nonlinear),
    .adapting        (adapting),
    .host_req_valid  (host_req_valid),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_wdata  (host_req_wdata),
    .host_resp_valid (host_resp_valid),
    .host_resp_rdata (host_resp_rdata)
  );

  // Chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
