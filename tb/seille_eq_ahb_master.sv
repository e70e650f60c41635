// AHB-Lite master for the testbench

module seille_eq_ahb_master
  import seille_eq_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAIT_LIMIT = 400;

  int violations = 0;
  int transfers = 0;
  int wait_cycles = 0;

  // The master works on falling edges: it sees the bus of the cycle that the
  // next rising edge ends, and drives what that edge takes
  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  task automatic violation(input string message);
    violations++;
    $display("[%0t] ERROR: AHB: %s", $realtime, message);
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
  endtask

  task automatic address_phase(input logic write, input logic [15:0] address,
                               input logic [2:0] size);
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
  endtask

  // Follow a data phase from its first cycle to the cycle that ends it
  task automatic data_phase(input string what, output logic [31:0] rdata,
                            output int response);
    bit error_started;
    int waits;
    error_started = 1'b0;
    waits = 0;
    forever begin
      if (!hresetn) begin
        bus_idle();
        response = LOST;
        return;
      end
      if ($isunknown(hready) || $isunknown(hresp)) begin
        violation($sformatf("%s: hreadyout or hresp unknown in the data phase", what));
      end
      if (hready === 1'b1) begin
        break;
      end
      if (hresp === 1'b1) begin
        error_started = 1'b1;
      end else if (error_started) begin
        violation($sformatf("%s: hresp fell during an ERROR response", what));
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        violation($sformatf("%s: no response after %0d cycles", what, WAIT_LIMIT));
        response = TIMEOUT;
        return;
      end
      @(negedge hclk);
    end
    rdata = hrdata;
    wait_cycles += waits;
    if (hresp === 1'b1) begin
      response = ERROR;
      if (!error_started) begin
        violation($sformatf("%s: ERROR without its first cycle", what));
      end
    end else begin
      response = OKAY;
      if (error_started) begin
        violation($sformatf("%s: OKAY after a first ERROR cycle", what));
      end
    end
  endtask

  // Hold an address phase until a rising edge takes it
  task automatic hold_address(input string what, output int response);
    int waits;
    waits = 0;
    response = OKAY;
    while (hready !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (!hresetn) begin
        bus_idle();
        response = LOST;
        return;
      end
      if (waits > WAIT_LIMIT) begin
        violation($sformatf("%s: address phase never taken", what));
        response = TIMEOUT;
        return;
      end
    end
  endtask

  // One transfer, alone on the bus. With at_once and hclk low, the address
  // phase is driven at once for the next rising edge, so that a transfer can
  // start in the hclk cycle in which a reset ends.
  task automatic transfer(input logic write, input logic [15:0] address,
                          input logic [31:0] wdata, input logic [2:0] size,
                          output logic [31:0] rdata, output int response,
                          input bit at_once = 1'b0);
    string what;
    what = $sformatf("%s 0x%04h", write ? "write" : "read", address);
    rdata = 'x;
    if (!at_once || hclk !== 1'b0) @(negedge hclk);
    if (!hresetn) begin
      response = LOST;
      return;
    end
    address_phase(write, address, size);
    hold_address(what, response);
    if (response != OKAY) begin
      return;
    end

    // Data phase from the next cycle on
    @(negedge hclk);
    bus_idle();
    hwdata = write ? wdata : 32'hDEAD_BEEF;
    data_phase(what, rdata, response);
    transfers++;
  endtask

  // Two transfers, the second address phase during the first data phase
  task automatic transfer_pair(input logic first_write, input logic [15:0] first_address,
                               input logic [31:0] first_wdata,
                               input logic second_write, input logic [15:0] second_address,
                               input logic [31:0] second_wdata,
                               output logic [31:0] first_rdata, output int first_response,
                               output logic [31:0] second_rdata, output int second_response);
    @(negedge hclk);
    address_phase(first_write, first_address, 3'b010);
    hold_address("first of a pair", first_response);
    @(negedge hclk);
    address_phase(second_write, second_address, 3'b010);
    hwdata = first_write ? first_wdata : 32'hDEAD_BEEF;
    data_phase("first of a pair", first_rdata, first_response);
    @(negedge hclk);
    bus_idle();
    hwdata = second_write ? second_wdata : 32'hDEAD_BEEF;
    data_phase("second of a pair", second_rdata, second_response);
    transfers += 2;
  endtask

  // IDLE or BUSY with hsel high, or a transfer to another slave: no wait state
  task automatic no_transfer(input logic select, input logic [1:0] trans,
                             input logic write, input logic [15:0] address,
                             output int response);
    @(negedge hclk);
    hsel = select;
    htrans = trans;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    @(negedge hclk);
    bus_idle();
    hwdata = 32'hFFFF_FFFF;
    if (hready !== 1'b1 || hresp !== 1'b0) begin
      violation($sformatf("htrans %0d hsel %0d at 0x%04h: wait state or ERROR", trans, select,
                          address));
      response = ERROR;
    end else begin
      response = OKAY;
    end
    @(negedge hclk);
  endtask

endmodule
