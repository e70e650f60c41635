// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  import seille_eq_tb_pkg::*;

  localparam real CORE_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.3;
  localparam int RESET_CYCLES = 40;
  localparam int SYMBOLS = 16;
  localparam int CORE_ACTED_EDGES = 4;
  localparam int HREADYOUT_EDGES = 4;
  localparam int HRESP_EDGES = 5;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STEP = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_SYMBOLS = 16'h0010;
  localparam logic [15:0] REG_MSE0 = 16'h0014;
  localparam logic [15:0] REG_MSE1 = 16'h0018;
  localparam logic [15:0] REG_PROFILE0 = 16'h0040;
  // Profile 3, slot 1 (linear unit 0, phase 1)
  localparam logic [15:0] KERNEL_WORD = 16'h1000 + 16'h0300 + 16'h0004;

  // Clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Design
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        in_valid = 1'b0;
  logic [47:0] sample = 'x;
  logic        out_valid;
  logic [13:0] out_s0_i;
  logic [13:0] out_s0_q;
  logic [13:0] out_s1_i;
  logic [13:0] out_s1_q;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [15:0] scan_out;

  seille_eq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_s0_i    (sample[11:0]),
    .in_s0_q    (sample[23:12]),
    .in_s1_i    (sample[35:24]),
    .in_s1_q    (sample[47:36]),
    .out_valid  (out_valid),
    .out_s0_i   (out_s0_i),
    .out_s0_q   (out_s0_q),
    .out_s1_i   (out_s1_i),
    .out_s1_q   (out_s1_q),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  assign hready = hreadyout;

  seille_eq_ahb_master ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (hsel),
    .haddr   (haddr),
    .htrans  (htrans),
    .hwrite  (hwrite),
    .hsize   (hsize),
    .hwdata  (hwdata),
    .hready  (hready),
    .hrdata  (hrdata),
    .hresp   (hresp)
  );

  // Revision under test
  // +id_revision=N sets the revision that ID must read (1 by default), and
  // +link_quality reads MSE0 and MSE1 at reset and after the symbols. The
  // averages can only be known where the outputs are, so +link_quality also
  // writes 0 to every slot of profile 0 before the symbols, as the kernel
  // SRAMs start unknown. +clip takes STATUS bit 2 as the sticky clip flag,
  // which the bench clears after the symbols and must then read 0.
  int id_revision = 1;
  bit link_quality = 1'b0;
  bit clip = 1'b0;
  initial begin
    void'($value$plusargs("id_revision=%d", id_revision));
    link_quality = $test$plusargs("link_quality");
    clip = $test$plusargs("clip");
  end

  // Results
  int passed = 0;
  int failed = 0;
  int unknown_out_valid = 0;
  int unknown_hreadyout = 0;
  int unknown_hresp = 0;
  int unknown_hrdata = 0;
  int unknown_scan_out = 0;
  logic [15:0] unknown_scan_bits = '0;
  realtime last_unknown_scan = 0;
  int wrong_in_reset = 0;
  int okay_reads = 0;
  int out_pulses = 0;
  string first_problem [string];

  task automatic problem(input string item, input string message);
    if (!first_problem.exists(item)) begin
      first_problem[item] = $sformatf("[%0t] %s", $realtime, message);
      $display("reset x: %s: %s at %0t", item, message, $realtime);
    end
  endtask

  task automatic judge(input string item, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", item, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s%s", item, detail,
               first_problem.exists(item) ? {", first ", first_problem[item]} : "");
    end
  endtask

  // Count the edges since each reset was asserted
  int core_edges = 0;
  int hclk_edges = 0;
  bit core_acted = 1'b0;
  bit hreadyout_acted = 1'b0;
  bit hresp_acted = 1'b0;

  always @(posedge core_clk) begin
    core_edges = core_rst_n === 1'b0 ? core_edges + 1 : 0;
    if (core_edges >= CORE_ACTED_EDGES) core_acted = 1'b1;
  end

  always @(posedge hclk) begin
    hclk_edges = hresetn === 1'b0 ? hclk_edges + 1 : 0;
    if (hclk_edges >= HREADYOUT_EDGES) hreadyout_acted = 1'b1;
    if (hclk_edges >= HRESP_EDGES) hresp_acted = 1'b1;
  end

  // Check the core outputs between edges, once the core reset has acted
  always @(negedge core_clk) begin
    if (core_acted) begin
      if ($isunknown(out_valid)) begin
        unknown_out_valid++;
        problem("out_valid", $sformatf("out_valid is %b", out_valid));
      end
      if ($isunknown(scan_out[14:0])) begin
        unknown_scan_out++;
        last_unknown_scan = $realtime;
        for (int bit_index = 0; bit_index < 15; bit_index++) begin
          if ($isunknown(scan_out[bit_index])) unknown_scan_bits[bit_index] = 1'b1;
        end
        problem("scan_out", $sformatf("scan_out is %b", scan_out));
      end
      if (core_rst_n === 1'b0 && out_valid !== 1'b0) begin
        wrong_in_reset++;
        problem("reset values", $sformatf("out_valid is %b in a core reset", out_valid));
      end
    end
    if (out_valid === 1'b1) out_pulses++;
  end

  // Check the fabric outputs between edges, once the fabric reset has acted
  always @(negedge hclk) begin
    if (hreadyout_acted && $isunknown(hreadyout)) begin
      unknown_hreadyout++;
      problem("hreadyout", $sformatf("hreadyout is %b", hreadyout));
    end
    if (hresp_acted && $isunknown(hresp)) begin
      unknown_hresp++;
      problem("hresp", $sformatf("hresp is %b", hresp));
    end
    if (hresp_acted && $isunknown(scan_out[15])) begin
      unknown_scan_out++;
      unknown_scan_bits[15] = 1'b1;
      last_unknown_scan = $realtime;
      problem("scan_out", $sformatf("scan_out[15] is %b", scan_out[15]));
    end
    if (hresetn === 1'b0 && ((hreadyout_acted && hreadyout !== 1'b1) || (hresp_acted && hresp !== 1'b0))) begin
      wrong_in_reset++;
      problem("reset values", $sformatf("hreadyout %b, hresp %b in a fabric reset", hreadyout, hresp));
    end
  end

  // Read data must be known in the last cycle of every read that answers OKAY
  // Bit 2 of STATUS is the sticky clip flag of rev C1 and rev D (+clip). The
  // outputs of the first symbols after the reset are undefined, and any of
  // them can set it, so it is left out here until the bench has cleared it.
  bit clip_unknown = 1'b0;

  task automatic read(input logic [15:0] address, output logic [31:0] data, output int response);
    logic [31:0] known;
    ahb.transfer(1'b0, address, '0, 3'b010, data, response);
    known = data;
    if (clip_unknown && address == REG_STATUS) begin
      known[2] = 1'b0;
    end
    if (response == OKAY) begin
      okay_reads++;
      if ($isunknown(known)) begin
        unknown_hrdata++;
        problem("hrdata", $sformatf("read 0x%04h returns %h", address, data));
      end
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output int response);
    logic [31:0] ignored;
    ahb.transfer(1'b1, address, data, 3'b010, ignored, response);
  endtask

  // Send symbols every fourth cycle, with unknown samples between them
  task automatic stream(input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge core_clk);
      in_valid = 1'b1;
      sample = {$urandom, $urandom};
      @(negedge core_clk);
      in_valid = 1'b0;
      sample = 'x;
      repeat (2) @(negedge core_clk);
    end
  endtask

  // Give up on a hung run
  initial begin
    #(100us);
    $display("FAIL watchdog: the run did not end in 100 us");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "reset x: watchdog");
  end

  initial begin
    logic [31:0] data;
    logic [31:0] id;
    logic [31:0] ctrl;
    logic [31:0] step;
    logic [31:0] kernel;
    logic [31:0] symbols;
    logic [31:0] status_cleared;
    int clip_response;
    logic [31:0] mse_reset [2];
    logic [31:0] mse [2];
    int mse_responses [4];
    int response;
    int errors;
    bit ready;

    $timeformat(-9, 2, " ns", 0);

    // Hold both resets with both clocks running and no sample
    $display("reset x: both resets held for %0d core cycles, in_valid low", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge core_clk);
    #(0.37);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    $display("reset x: both resets released at %0t", $realtime);

    // Wait for the bridge, reading ID until it answers OKAY
    errors = 0;
    ready = 1'b0;
    while (!ready && errors <= 40) begin
      read(REG_ID, id, response);
      if (response == OKAY) ready = 1'b1;
      else if (response == ERROR) errors++;
      else break;
    end
    $display("reset x: bridge ready after %0d ERROR responses", errors);

    // Read the registers at their reset values
    read(REG_CTRL, ctrl, response);
    read(REG_STEP, step, response);
    read(REG_STATUS, data, response);
    read(REG_PROFILE0, data, response);
    if (link_quality) begin
      read(REG_MSE0, mse_reset[0], mse_responses[0]);
      read(REG_MSE1, mse_reset[1], mse_responses[1]);
    end

    // Write a kernel word and read it back
    write(KERNEL_WORD, 32'h1234_5678, response);
    read(KERNEL_WORD, kernel, response);

    // Write the kernels of profile 0
    if (link_quality) begin
      for (int slot = 0; slot < 64; slot++) begin
        write(16'h1000 + 16'(4 * slot), 32'd0, response);
      end
    end

    // Run symbols with accesses alongside
    $display("reset x: streaming %0d symbols", SYMBOLS);
    clip_unknown = clip;
    fork
      stream(SYMBOLS);
      repeat (6) begin
        read(REG_STATUS, data, response);
        read(REG_SYMBOLS, data, response);
      end
    join
    repeat (40) @(negedge core_clk);
    read(REG_SYMBOLS, symbols, response);

    // Clear the clip flag that the undefined outputs may have set
    if (clip) begin
      write(REG_STATUS, 32'h0000_0004, response);
      clip_unknown = 1'b0;
      read(REG_STATUS, status_cleared, clip_response);
    end
    if (link_quality) begin
      read(REG_MSE0, mse[0], mse_responses[2]);
      read(REG_MSE1, mse[1], mse_responses[3]);
    end
    read(REG_CTRL, data, response);
    write(REG_CTRL, 32'h0000_0011, response);
    read(REG_CTRL, data, response);
    repeat (10) @(negedge hclk);

    // Judge
    $display("reset x: %0d reads answered OKAY, %0d output pulses", okay_reads, out_pulses);
    judge("bridge", ready, $sformatf("OKAY after %0d ERROR responses", errors));
    judge("out_valid", unknown_out_valid == 0, $sformatf("%0d unknown core cycles", unknown_out_valid));
    judge("hreadyout", unknown_hreadyout == 0, $sformatf("%0d unknown hclk cycles", unknown_hreadyout));
    judge("hresp", unknown_hresp == 0, $sformatf("%0d unknown hclk cycles", unknown_hresp));
    judge("hrdata", okay_reads > 0 && unknown_hrdata == 0,
          $sformatf("%0d of %0d OKAY reads unknown", unknown_hrdata, okay_reads));
    judge("scan_out", unknown_scan_out == 0,
          unknown_scan_out == 0 ? "0 unknown cycles" :
          $sformatf("%0d unknown cycles, bits %b unknown at some time, the last at %t",
                    unknown_scan_out, unknown_scan_bits, last_unknown_scan));
    judge("reset values", wrong_in_reset == 0, $sformatf("%0d cycles off the reset values", wrong_in_reset));
    judge("registers", id[31:8] === {16'h5E1E, 8'(id_revision)} && ctrl === 32'h0000_0001 && step === 32'h0000_0F0F,
          $sformatf("ID %h, CTRL %h, STEP %h", id, ctrl, step));
    judge("kernel", kernel === 32'h1234_5678, $sformatf("kernel word reads %h", kernel));
    judge("symbols", out_pulses == SYMBOLS && symbols === SYMBOLS,
          $sformatf("%0d pulses of out_valid, SYMBOLS reads %h, %0d sent", out_pulses, symbols, SYMBOLS));
    if (clip) begin
      judge("clip", clip_response == OKAY && status_cleared[2] === 1'b0,
            $sformatf("STATUS reads %h after a write of 1 to bit 2", status_cleared));
    end
    // The first symbols after the reset are skipped, so the averages must be
    // known once the rest have been counted
    if (link_quality) begin
      judge("link quality", mse_responses[0] == OKAY && mse_responses[1] == OKAY && mse_responses[2] == OKAY
            && mse_responses[3] == OKAY && mse_reset[0] === 32'd0 && mse_reset[1] === 32'd0
            && !$isunknown(mse[0]) && !$isunknown(mse[1]) && mse[0][31:16] === 16'd0 && mse[1][31:16] === 16'd0,
            $sformatf("MSE0 and MSE1 read %h and %h at reset, %h and %h after the symbols",
                      mse_reset[0], mse_reset[1], mse[0], mse[1]));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset x: %0d items failed", failed);
    end
    $finish;
  end

endmodule
