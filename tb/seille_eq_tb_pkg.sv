// Testbench constants

package seille_eq_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // AHB-Lite transfer types
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Outcome of one transfer
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int LOST = 2;
  localparam int TIMEOUT = 3;

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      LOST: return "LOST";
      default: return "TIMEOUT";
    endcase
  endfunction

endpackage
