// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string       stimulus_file;
  int          cycles;

  // Both clocks at 10 ns in shift
  always #5 core_clk = ~core_clk;
  always #5 hclk = ~hclk;

  seille_eq dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .in_valid   (1'b0),
    .in_s0_i    (12'd0),
    .in_s0_q    (12'd0),
    .in_s1_i    (12'd0),
    .in_s1_q    (12'd0),
    .out_valid  (),
    .out_s0_i   (),
    .out_s0_q   (),
    .out_s1_i   (),
    .out_s1_q   (),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift the stimulus in and print every scan output after each edge
  // Inputs change and outputs are read on the falling edge, half a period
  // away from the edge that shifts.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: +stimulus=FILE and +cycles=N are needed");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d cycles exceed %0d", cycles, MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    $display("scan shift: %0d cycles from %s", cycles, stimulus_file);
    @(negedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge core_clk);
      @(negedge core_clk);
      $display("out %0d %b", cycle, scan_out);
    end
    $display("scan shift: done");
    $finish;
  end

endmodule
