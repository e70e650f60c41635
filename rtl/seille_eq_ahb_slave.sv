// AHB-Lite slave

module seille_eq_ahb_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

  // AHB-Lite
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

  // Fabric half of the bridge
  input  logic        bridge_rst,
  output logic        accept,
  output logic        accept_write,
  output logic [10:0] accept_address,
  output logic        launch,
  output logic [31:0] launch_wdata,
  input  logic        response,
  input  logic [31:0] response_rdata
);

  logic [5:0] word;
  logic       register_hit;
  logic       kernel_hit;
  logic       legal;
  logic       taken;
  logic       transfer;
  logic       error_first;
  logic       waiting;
  logic       accepted;
  logic       launching;

  // Decode the address phase
  assign word = haddr[7:2];
  assign register_hit = (haddr[15:8] == 8'h00) && ((word <= 6'd4) || (word[5:4] == 2'b01));
  assign kernel_hit = haddr[15:12] == 4'h1;
  assign legal = (hsize == 3'b010) && (haddr[1:0] == 2'b00) && (register_hit || kernel_hit);
  assign taken = hsel && (htrans == 2'b10 || htrans == 2'b11) && hready;
  assign transfer = taken && hreadyout;
  assign error_first = !hreadyout && hresp;

  // Forward only while the whole bridge is out of reset
  assign accept = transfer && legal && !bridge_rst && !rst_early;
  assign accept_write = hwrite;
  assign accept_address = {kernel_hit, haddr[11:2]};

  // These flops take the fabric reset from its fall on (rst_early), so that a
  // reset of any length ends the data phase, and they answer an address phase
  // in it, since a bus whose interconnect was reset takes one with hready
  // high in the first cycle after hresetn rises. Every transfer before the
  // bridge is ready ends in ERROR.
  always_ff @(posedge clk) begin
    // Refuse an address phase taken in reset, even in an ERROR's first cycle
    if (rst_early && taken) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
      waiting <= 1'b0;

    // Finish an ERROR
    end else if (error_first) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
      waiting <= 1'b0;

    // End the data phase in reset
    end else if (rst_early) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;

    // Wait for the core, or give up when the core half is reset
    end else if (waiting) begin
      if (bridge_rst) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
        waiting <= 1'b0;
      end else if (response) begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
        waiting <= 1'b0;
      end

    // Take a new transfer
    end else if (accept) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      waiting <= 1'b1;

    // Refuse it
    end else if (transfer) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
      waiting <= 1'b0;

    // Stay idle
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;
    end
  end

  // Launch one cycle into the data phase
  // The master holds the write data through the wait states. A fabric reset
  // that falls before the launch edge cancels it, so hwdata is never taken
  // from a master in reset.
  always_ff @(posedge clk) begin
    accepted <= accept;
    launching <= accepted && !bridge_rst && !rst_early;
  end

  assign launch = launching && !bridge_rst && !rst_early;
  assign launch_wdata = hwdata;

  // Return the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      hrdata <= 32'd0;
    end else if (waiting && response) begin
      hrdata <= response_rdata;
    end
  end

endmodule
