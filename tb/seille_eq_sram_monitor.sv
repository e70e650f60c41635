// SRAM collision monitor

module seille_eq_sram_monitor (
  input wire       rclk,
  input wire       ren_in,
  input wire [5:0] raddr_in,
  input wire       wclk,
  input wire       wen_in,
  input wire [5:0] waddr_in
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime QUIET = 10ns;

  reg [5:0] read_address;
  reg [5:0] write_address;
  reg       read_seen;
  reg       write_seen;
  realtime  read_time;
  realtime  write_time;
  reg       armed;
  realtime  last_change;

  // Arm once both enables have rested at 0 for QUIET
  // The monitor sees neither the reset nor a free-running clock. A random
  // or unknown start lasts only until the core reset has passed its
  // synchronizer, and the reset then holds both enables at 0 for far
  // longer (20 cycles at power-up), so the first such rest falls inside it.
  initial begin
    read_seen = 1'b0;
    write_seen = 1'b0;
    read_time = 0.0;
    write_time = 0.0;
    last_change = 0.0;
    armed = 1'b0;
    while (!armed) begin
      #1ns;
      if (ren_in === 1'b0 && wen_in === 1'b0 && $realtime - last_change >= QUIET) armed = 1'b1;
    end
  end

  // Time each change of an enable
  // The list holds edges, because Verilator takes a list of levels as logic
  // and never runs again a block that reads none of its inputs.
  always @(posedge ren_in or negedge ren_in or posedge wen_in or negedge wen_in) begin
    last_change = $realtime;
  end

  // Stamp the edges that each port takes
  // A gated clock rises only with its enable high, so each port is judged
  // on its own clock, and whichever edge comes second in a time step sees
  // the other.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      read_seen = 1'b1;
      read_time = $realtime;
      read_address = raddr_in;
      if (armed && write_seen && write_time == read_time && write_address == raddr_in) begin
        $error("%m: word %0d read and written in one cycle", raddr_in);
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      write_seen = 1'b1;
      write_time = $realtime;
      write_address = waddr_in;
      if (armed && read_seen && read_time == write_time && read_address == waddr_in) begin
        $error("%m: word %0d read and written in one cycle", waddr_in);
      end
    end
  end

endmodule

// Every instance of the SRAM model, in RTL and netlists alike
bind fakeregfile_64x64 seille_eq_sram_monitor u_collision_monitor (
  .rclk     (rclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in),
  .wclk     (wclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in)
);
