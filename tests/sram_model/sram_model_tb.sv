// Bench of the SRAM model alone
//
// The model is read under a time unit of 1 ns, as the sign-off command reads
// it, and clocked at the period that +period_ps gives. Both ports share one
// clock, as in the design.
//
// +case=apart: accesses one cycle apart, and the model's other behaviour.
//   Every read of a word that was written in the cycle before or is written
//   in the cycle after must return the word without an error, on enough
//   edges that some pairs round to one nanosecond. The run also checks the
//   unknown contents at power-up, a collision before the check is armed, the
//   write mask, and unknown enables and addresses. It ends on MODEL PASS.
// +case=same: a read and a write of one word on one edge, once the check is
//   armed. The model must report the collision and the read must return
//   unknown; the run prints MODEL COLLISION X when it does.

module sram_model_tb;

  integer period_ps;
  reg clk = 1'b0;
  reg ren = 1'b0;
  reg wen = 1'b0;
  reg [5:0] raddr = 6'd0;
  reg [5:0] waddr = 6'd0;
  reg [63:0] wdata = 64'd0;
  reg [63:0] wmask = 64'd0;
  wire [63:0] rdata;
  integer errors = 0;
  integer checked = 0;
  integer pair;
  integer word;
  reg [800*8-1:0] test_case;
  reg [63:0] kept;

  fakeregfile_64x64 u_model (
    .rclk(clk), .ren_in(ren), .raddr_in(raddr), .rdata_out(rdata),
    .wclk(clk), .wen_in(wen), .waddr_in(waddr), .wdata_in(wdata), .wmask_in(wmask)
  );

  function automatic [63:0] pattern(input integer index);
    pattern = {32'h5eedc0de ^ index, 32'h0f0f0000 + index * 7};
  endfunction

  // Inputs change a quarter period after the rising edge
  task automatic step;
    @(posedge clk);
    #(period_ps / 4000.0);
  endtask

  task automatic idle;
    ren = 1'b0;
    wen = 1'b0;
  endtask

  task automatic expect_word(input [63:0] expected, input [8*40-1:0] what);
    checked = checked + 1;
    if (rdata !== expected) begin
      errors = errors + 1;
      $display("MODEL FAIL %0s at %0t: read %h, expected %h", what, $realtime, rdata, expected);
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ps=%d", period_ps)) period_ps = 1000;
    forever #(period_ps / 2000.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "apart";
    #(period_ps / 4000.0);

    // A collision before the check is armed returns unknown without an error
    ren = 1'b1; raddr = 6'd5; wen = 1'b1; waddr = 6'd5; wdata = 64'd1; wmask = {64{1'b1}};
    step;
    idle;
    expect_word({64{1'bx}}, "unarmed collision");

    // Unknown contents at power-up, and arming with the write enable low
    ren = 1'b1; raddr = 6'd9;
    step;
    idle;
    expect_word({64{1'bx}}, "power-up contents");

    // Fill every word, one write per cycle
    for (word = 0; word < 64; word = word + 1) begin
      wen = 1'b1; waddr = word[5:0]; wdata = pattern(word); wmask = {64{1'b1}};
      step;
    end
    idle;

    if (test_case == "same") begin
      // A true collision on one edge
      ren = 1'b1; raddr = 6'd21; wen = 1'b1; waddr = 6'd21; wdata = 64'hdead; wmask = {64{1'b1}};
      step;
      idle;
      if (rdata === {64{1'bx}}) $display("MODEL COLLISION X at %0t", $realtime);
      else $display("MODEL FAIL collision read %h, expected unknown", rdata);
      step;
      $finish;
    end

    // Read a word, and write it one cycle later; then write it, and read it
    // one cycle later. Pair after pair moves the edges through every
    // rounding of the period to one nanosecond.
    for (pair = 0; pair < 200; pair = pair + 1) begin
      word = (pair * 13 + 21) % 64;
      ren = 1'b1; raddr = word[5:0];
      step;
      ren = 1'b0;
      expect_word(pattern(word), "read before a write");
      wen = 1'b1; waddr = word[5:0]; wdata = pattern(word + 64 * (pair + 1)); wmask = {64{1'b1}};
      step;
      wen = 1'b0;
      ren = 1'b1; raddr = word[5:0];
      step;
      ren = 1'b0;
      expect_word(pattern(word + 64 * (pair + 1)), "read after a write");
      wen = 1'b1; waddr = word[5:0]; wdata = pattern(word); wmask = {64{1'b1}};
      step;
      wen = 1'b0;
    end

    // The write mask: bits with mask 0 keep their value
    wen = 1'b1; waddr = 6'd3; wdata = {64{1'b1}}; wmask = 64'h00000000ffffffff;
    step;
    wen = 1'b0; ren = 1'b1; raddr = 6'd3;
    step;
    idle;
    kept = pattern(3);
    expect_word({kept[63:32], 32'hffffffff}, "masked write");

    // An unknown read enable returns unknown
    ren = 1'bx; raddr = 6'd4;
    step;
    idle;
    expect_word({64{1'bx}}, "unknown read enable");

    // An unknown write address makes every word unknown
    wen = 1'b1; waddr = 6'bx0x000; wdata = 64'd0; wmask = {64{1'b1}};
    step;
    wen = 1'b0; ren = 1'b1; raddr = 6'd40;
    step;
    idle;
    expect_word({64{1'bx}}, "after an unknown write address");

    // An unknown write enable makes every word unknown
    wen = 1'b1; waddr = 6'd40; wdata = 64'd7; wmask = {64{1'b1}};
    step;
    wen = 1'bx;
    step;
    wen = 1'b0; ren = 1'b1; raddr = 6'd40;
    step;
    idle;
    expect_word({64{1'bx}}, "after an unknown write enable");

    if (errors == 0) $display("MODEL PASS: %0d reads at %0d ps", checked, period_ps);
    else $display("MODEL FAIL: %0d of %0d reads wrong at %0d ps", errors, checked, period_ps);
    $finish;
  end

endmodule
