// Register-file model

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  // Stamp each access at once, so that whichever port runs second sees the other
  // The stamps are in real time from $realtime, which keeps the simulation's
  // resolution, so that two edges one cycle apart never share a stamp
  // whatever time unit the model is read under; $time would round both to
  // that unit, and at a 909 ps period two edges can round to one nanosecond.
  /* verilator lint_off BLKSEQ */

  reg [63:0] memory [0:63];
  reg [63:0] read_word;
  reg [5:0]  read_address;
  reg [5:0]  write_address;
  reg        read_seen;
  reg        write_seen;
  realtime   read_time;
  realtime   write_time;
  integer    read_count;
  integer    read_collision;
  integer    write_collision;
  integer    word;
  reg        armed;

  // Power up unknown
  initial begin
    for (word = 0; word < 64; word = word + 1) begin
      memory[word] = {64{1'bx}};
    end
    read_word = {64{1'bx}};
    read_seen = 1'b0;
    write_seen = 1'b0;
    read_time = 0.0;
    write_time = 0.0;
    read_count = 0;
    read_collision = -1;
    write_collision = -1;
    armed = 1'b0;
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_count = read_count + 1;
      read_seen = 1'b1;
      read_time = $realtime;
      read_address = raddr_in;
      read_word <= memory[raddr_in];
      if (write_seen && write_time == $realtime && write_address === raddr_in) begin
        read_collision = read_count;
        if (armed) $error("%m: word %0d read and written in one cycle", raddr_in);
      end
    end else if (ren_in !== 1'b0) begin
      read_word <= {64{1'bx}};
    end
  end

  // Arm the collision check once the write enable has been low
  // From a random power-up state the enables and addresses are random until
  // the core reset reaches the control flops, and the contents are unknown
  // anyway, so a collision before then returns X without an error.
  always @(posedge wclk) begin
    if (wen_in === 1'b0) armed = 1'b1;
  end

  // Write port, bits with mask 1 only
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      write_seen = 1'b1;
      write_time = $realtime;
      write_address = waddr_in;
      if (^waddr_in === 1'bx) begin
        for (word = 0; word < 64; word = word + 1) begin
          memory[word] <= {64{1'bx}};
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
      if (read_seen && read_time == $realtime && read_address === waddr_in) begin
        write_collision = read_count;
        if (armed) $error("%m: word %0d read and written in one cycle", waddr_in);
      end
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 64; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
    end
  end

  // A read that met a write of its word returns unknown
  assign rdata_out = (read_collision == read_count || write_collision == read_count) ? {64{1'bx}} : read_word;

endmodule
