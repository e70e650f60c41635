// Host block

module seille_eq_host #(
  parameter int LINEAR_TAPS = seille_eq_pkg::LINEAR_TAPS
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         hclk,
  input  logic         fabric_rst,
  input  logic         fabric_rst_early,
  input  logic         scan_en,

  // AHB-Lite
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // Datapath
  input  logic         drop_pulse,
  input  logic         accept_pulse,
  output logic [3:0]   ctrl_profile,
  output logic         ctrl_freeze,
  output logic [111:0] profile_table,

  // Storage
  output logic [3:0]   mu_linear,
  output logic [3:0]   mu_nonlinear,
  input  logic         adapting,
  output logic         host_req_valid,
  output logic         host_req_write,
  output logic [9:0]   host_req_addr,
  output logic [31:0]  host_req_wdata,
  input  logic         host_resp_valid,
  input  logic [31:0]  host_resp_rdata
);

  logic        fabric_bridge_rst;
  logic        accept;
  logic        accept_write;
  logic [10:0] accept_address;
  logic        launch;
  logic [31:0] launch_wdata;
  logic        response;
  logic        request_toggle;
  logic        request_write;
  logic [10:0] request_address;
  logic [31:0] request_wdata;
  logic        fabric_event;
  logic        fabric_ack;
  logic        response_toggle;
  logic [31:0] response_rdata;
  logic        core_event;
  logic        core_ack;
  logic        start;
  logic        write;
  logic [10:0] address;
  logic [31:0] wdata;
  logic        busy;
  logic        done;
  logic [31:0] done_rdata;

  seille_eq_ahb_slave u_slave (
    .clk            (hclk),
    .rst            (fabric_rst),
    .rst_early      (fabric_rst_early),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .bridge_rst     (fabric_bridge_rst),
    .accept         (accept),
    .accept_write   (accept_write),
    .accept_address (accept_address),
    .launch         (launch),
    .launch_wdata   (launch_wdata),
    .response       (response),
    .response_rdata (response_rdata)
  );

  seille_eq_bridge_fabric u_bridge_fabric (
    .clk             (hclk),
    .rst             (fabric_rst),
    .bridge_rst      (fabric_bridge_rst),
    .accept          (accept),
    .accept_write    (accept_write),
    .accept_address  (accept_address),
    .launch          (launch),
    .launch_wdata    (launch_wdata),
    .response        (response),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .fabric_event    (fabric_event),
    .fabric_ack      (fabric_ack),
    .response_toggle (response_toggle),
    .core_event      (core_event),
    .core_ack        (core_ack)
  );

  seille_eq_bridge_core u_bridge_core (
    .clk             (core_clk),
    .rst             (core_rst),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .fabric_event    (fabric_event),
    .fabric_ack      (fabric_ack),
    .response_toggle (response_toggle),
    .response_rdata  (response_rdata),
    .core_event      (core_event),
    .core_ack        (core_ack),
    .start           (start),
    .write           (write),
    .address         (address),
    .wdata           (wdata),
    .busy            (busy),
    .done            (done),
    .done_rdata      (done_rdata)
  );

  seille_eq_control #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) u_control (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .start           (start),
    .write           (write),
    .address         (address),
    .wdata           (wdata),
    .busy            (busy),
    .done            (done),
    .done_rdata      (done_rdata),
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

endmodule
