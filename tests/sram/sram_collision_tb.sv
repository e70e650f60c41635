// Bench of the SRAM collision monitor

module sram_collision_tb;

  timeunit 1ns;
  timeprecision 1ps;

  integer period_ps;
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic read_enable;
  logic [5:0] read_address;
  logic [63:0] read_data;
  logic write_enable;
  logic [5:0] write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask = {64{1'b1}};
  integer errors = 0;
  integer checked = 0;
  integer pair;
  integer word;
  integer other;
  reg [800*8-1:0] test_case;
  reg [63:0] contents [0:63];

  // The wrapper connects by name, so that the same bench takes the wrapper
  // with the clock gates and the one without, which has no scan_en
  seille_eq_sram u_sram (.*);

  function automatic [63:0] pattern(input integer index);
    pattern = {32'h5eedc0de ^ index, 32'h0f0f0000 + index * 7};
  endfunction

  // Drive a quarter period after the rising edge
  task automatic step;
    @(posedge clk);
    #(period_ps / 4000.0);
  endtask

  task automatic idle;
    read_enable = 1'b0;
    write_enable = 1'b0;
  endtask

  task automatic read_word(input integer address);
    read_enable = 1'b1;
    read_address = address[5:0];
  endtask

  task automatic write_word(input integer address, input [63:0] data);
    write_enable = 1'b1;
    write_address = address[5:0];
    write_data = data;
    contents[address] = data;
  endtask

  task automatic expect_word(input [63:0] expected, input [8*40-1:0] what);
    checked = checked + 1;
    if (read_data !== expected) begin
      errors = errors + 1;
      $display("MONITOR FAIL %0s at %0t: read %h, expected %h", what, $realtime, read_data, expected);
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ps=%d", period_ps)) period_ps = 1000;
    forever #(period_ps / 2000.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "apart";

    // Start as from all ones, with both ports on word 63 for four edges,
    // which must pass unreported
    read_word(63);
    write_word(63, {64{1'b1}});
    repeat (4) step;

    // Behind the gates, a rest of 8 cycles, shorter than the monitor's
    // 10 ns but reaching past 10 ns of time, then four more such edges. On
    // the free-running clock the model would arm in the rest and report
    // them itself.
    if ($test$plusargs("gated")) begin
      idle;
      repeat (8) step;
      read_word(63);
      write_word(63, {64{1'b1}});
      repeat (4) step;
    end

    // Rest as in the core reset
    idle;
    repeat (20) step;

    // Fill every word, one write per cycle
    for (word = 0; word < 64; word = word + 1) begin
      write_word(word, pattern(word));
      step;
    end
    idle;
    step;

    if (test_case == "same") begin
      // A read and a write of one word on one edge
      read_word(21);
      write_word(21, 64'hdead);
      step;
      idle;
      if (read_data === {64{1'bx}}) $display("MONITOR COLLISION X at %0t", $realtime);
      else $display("MONITOR COLLISION read %h", read_data);
      step;
      $finish;
    end

    // Pairs of accesses: a read and a write of two words on one edge, a
    // read and then a write of one word, a write and then a read of it
    for (pair = 0; pair < 100; pair = pair + 1) begin
      word = (pair * 13 + 21) % 64;
      other = (word + 1 + pair % 63) % 64;

      read_word(word);
      write_word(other, pattern(other + 64 * (pair + 1)));
      step;
      idle;
      expect_word(contents[word], "read beside a write");

      read_word(other);
      step;
      idle;
      expect_word(contents[other], "read before a write");
      write_word(other, pattern(other + 64 * (pair + 2)));
      step;
      idle;

      write_word(word, pattern(word + 64 * (pair + 1)));
      step;
      idle;
      read_word(word);
      step;
      idle;
      expect_word(contents[word], "read after a write");
      if (pair % 3 == 0) step;
    end

    if (errors == 0) $display("MONITOR PASS: %0d reads at %0d ps", checked, period_ps);
    else $display("MONITOR FAIL: %0d of %0d reads wrong at %0d ps", errors, checked, period_ps);
    $finish;
  end

endmodule
