// Register file in scan shift

// The chains drive the SRAM pins at random while they shift, so this model
// ignores every access and reads unknown. Only the D pins of flops see its
// output, and scan_en masks them.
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

  assign rdata_out = {64{1'bx}};

endmodule
