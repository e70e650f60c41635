// Bridge, core half

module seille_eq_bridge_core (
  input  logic        clk,
  input  logic        rst,

  // From the fabric half
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [10:0] request_address,
  input  logic [31:0] request_wdata,
  input  logic        fabric_event,
  input  logic        fabric_ack,

  // Toward the fabric half
  output logic        response_toggle,
  output logic [31:0] response_rdata,
  output logic        core_event,
  output logic        core_ack,

  // Toward the control registers
  output logic        start,
  output logic        write,
  output logic [10:0] address,
  output logic [31:0] wdata,
  input  logic        busy,
  input  logic        done,
  input  logic [31:0] done_rdata
);

  logic        bridge_rst;
  logic        request_seen;
  logic        request_last;
  logic        capture;
  logic        starting;
  logic        pending;

  // Reset handshake with the fabric half
  seille_eq_bridge_reset u_reset (
    .clk          (clk),
    .rst          (rst),
    .remote_event (fabric_event),
    .remote_ack   (fabric_ack),
    .local_event  (core_event),
    .local_ack    (core_ack),
    .bridge_rst   (bridge_rst)
  );

  // Take the request toggle one stage longer than the reset levels
  seille_eq_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  // Wait while an earlier kernel access is still out
  assign capture = (request_seen != request_last) && !bridge_rst && !busy && !starting;

  // Follow the toggle, dropping what arrives in reset
  always_ff @(posedge clk) begin
    if (bridge_rst || capture) begin
      request_last <= request_seen;
    end
  end

  // Capture the held request
  always_ff @(posedge clk) begin
    if (capture) begin
      write <= request_write;
      address <= request_address;
      wdata <= request_wdata;
    end
  end

  // Start the access a cycle later
  always_ff @(posedge clk) begin
    if (bridge_rst) begin
      starting <= 1'b0;
    end else begin
      starting <= capture;
    end
  end

  assign start = starting && !bridge_rst;

  // Track the open request
  always_ff @(posedge clk) begin
    if (bridge_rst) begin
      pending <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
    end else if (done) begin
      pending <= 1'b0;
    end
  end

  // Return the response
  always_ff @(posedge clk) begin
    if (bridge_rst) begin
      response_toggle <= 1'b0;
    end else if (done && pending) begin
      response_toggle <= !response_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (done && pending && !bridge_rst) begin
      response_rdata <= done_rdata;
    end
  end

endmodule
