// Bridge, fabric half

module seille_eq_bridge_fabric (
  input  logic        clk,
  input  logic        rst,
  output logic        bridge_rst,

  // From the slave
  input  logic        accept,
  input  logic        accept_write,
  input  logic [10:0] accept_address,
  input  logic        launch,
  input  logic [31:0] launch_wdata,
  output logic        response,

  // Toward the core half
  output logic        request_toggle,
  output logic        request_write,
  output logic [10:0] request_address,
  output logic [31:0] request_wdata,
  output logic        fabric_event,
  output logic        fabric_ack,

  // From the core half
  input  logic        response_toggle,
  input  logic        core_event,
  input  logic        core_ack
);

  logic response_seen;
  logic response_last;

  // Reset handshake with the core half
  seille_eq_bridge_reset u_reset (
    .clk          (clk),
    .rst          (rst),
    .remote_event (core_event),
    .remote_ack   (core_ack),
    .local_event  (fabric_event),
    .local_ack    (fabric_ack),
    .bridge_rst   (bridge_rst)
  );

  // Hold the address phase
  always_ff @(posedge clk) begin
    if (accept) begin
      request_write <= accept_write;
      request_address <= accept_address;
    end
  end

  // Hold the write data
  always_ff @(posedge clk) begin
    if (launch) begin
      request_wdata <= launch_wdata;
    end
  end

  // Send the request
  always_ff @(posedge clk) begin
    if (bridge_rst) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  // Take the response toggle one stage longer than the reset levels
  seille_eq_sync #(
    .STAGES (3)
  ) u_response_sync (
    .clk (clk),
    .d   (response_toggle),
    .q   (response_seen)
  );

  // Detect the response
  always_ff @(posedge clk) begin
    response_last <= response_seen;
  end

  assign response = (response_seen != response_last) && !bridge_rst;

endmodule
