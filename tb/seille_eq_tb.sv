// Seille-EQ top-level testbench

module seille_eq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import seille_eq_tb_pkg::*;

  localparam int MAX_SYMBOLS = 16384;
  localparam int MAX_META = 64;
  localparam int PROFILES = 16;
  localparam int SLOTS = 64;
  localparam int KERNEL_WORDS = PROFILES * SLOTS;
  localparam int LINEAR_TAPS = 5;
  localparam logic [31:0] FORMAT_TAG = 32'h5E1E_0001;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STEP = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_SYMBOLS = 16'h0010;
  localparam logic [15:0] REG_PROFILE0 = 16'h0040;
  localparam logic [15:0] KERNEL_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h5E1E_0100 | LINEAR_TAPS;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] STEP_RESET = 32'h0000_0F0F;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Output check of one symbol
  localparam logic [1:0] CHECK_NONE = 2'd0;
  localparam logic [1:0] CHECK_EXACT = 2'd1;
  localparam logic [1:0] CHECK_EITHER = 2'd2;

  // Spacing of the sample stream
  localparam int LINE_RATE = 0;
  localparam int GAPS = 1;
  localparam int DROPS = 2;

  // Clock and reset timing
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime HCLK_OFFSET = 0.37;
  localparam realtime RESET_OFFSET = 0.29;
  localparam realtime BEFORE_EDGE = 0.1;
  localparam int RESET_ACTS = 6;
  localparam int RESET_SETTLE = 10;

  // The filter reads a symbol's kernels up to this many cycles after it is accepted
  localparam int LAST_READ = 11;

  // Clocks

  real core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  realtime core_rise = 0.0;
  realtime hclk_rise = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    forever begin
      #(core_period_ns / 2.0);
      if (!core_clk) core_rise = $realtime;
      core_clk = ~core_clk;
    end
  end

  // Start hclk at an odd offset so that no edge meets one of core_clk
  initial begin
    #(HCLK_OFFSET);
    forever begin
      if (!hclk) hclk_rise = $realtime;
      hclk = ~hclk;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // Time of the next falling edge of hclk after a given time
  function automatic realtime next_hclk_fall(input realtime after);
    realtime fall;
    fall = HCLK_OFFSET + HCLK_PERIOD / 2.0;
    while (fall <= after) fall += HCLK_PERIOD;
    return fall;
  endfunction

  // Count rising edges. The bench itself works on falling edges, where it
  // sees what the last rising edge did and drives what the next one takes.
  longint cycle = 0;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Design

  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic in_valid = 1'b0;
  logic [11:0] in_s0_i = '0;
  logic [11:0] in_s0_q = '0;
  logic [11:0] in_s1_i = '0;
  logic [11:0] in_s1_q = '0;
  logic out_valid;
  logic [13:0] out_s0_i;
  logic [13:0] out_s0_q;
  logic [13:0] out_s1_i;
  logic [13:0] out_s1_q;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [15:0] scan_out;

  seille_eq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_s0_i    (in_s0_i),
    .in_s0_q    (in_s0_q),
    .in_s1_i    (in_s1_i),
    .in_s1_q    (in_s1_q),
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
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // The design is the only slave on the bus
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

  // Reporting

  string test_name = "workload";
  int failures = 0;
  int shown = 0;
  int show_limit = 40;
  bit verbose = 1'b0;
  bit finished = 1'b0;
  realtime watchdog_ns = 400000.0;
  realtime run_start = 0.0;

  task automatic fail(input string message);
    failures++;
    if (shown < show_limit && !finished) begin
      $display("[%0t] ERROR: cycle %0d: %s", $realtime, cycle, message);
      shown++;
    end
  endtask

  task automatic note(input string message);
    if (!finished) $display("[%0t] %s", $realtime, message);
  endtask

  // Case files

  logic [31:0] meta [MAX_META];
  logic [47:0] samples [MAX_SYMBOLS];
  logic [63:0] expected [MAX_SYMBOLS];
  logic [63:0] alternate [MAX_SYMBOLS];
  logic [31:0] preload [KERNEL_WORDS];
  logic [31:0] readback [KERNEL_WORDS];
  logic [31:0] candidates [MAX_SYMBOLS];
  logic [31:0] rewrite [KERNEL_WORDS];
  logic [31:0] updates [KERNEL_WORDS];
  logic [31:0] limits [SLOTS];
  string case_folder;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load(input string file, output bit present);
    string path;
    path = {case_folder, file};
    present = file_exists(path);
    if (!present) begin
      fail($sformatf("missing case file %s", path));
    end
  endtask

  task automatic load_case(input string name, input bit with_alternate,
                           input bit with_readback, input string extra = "");
    bit present;
    case_folder = {"tests/cases/", name, "/"};
    foreach (meta[i]) meta[i] = '0;
    load("meta.hex", present);
    if (present) $readmemh({case_folder, "meta.hex"}, meta);
    load("samples.hex", present);
    if (present) $readmemh({case_folder, "samples.hex"}, samples);
    load("expected.hex", present);
    if (present) $readmemh({case_folder, "expected.hex"}, expected);
    load("kernels.hex", present);
    if (present) $readmemh({case_folder, "kernels.hex"}, preload);
    if (with_alternate) begin
      load("alternate.hex", present);
      if (present) $readmemh({case_folder, "alternate.hex"}, alternate);
    end
    if (with_readback) begin
      load("readback.hex", present);
      if (present) $readmemh({case_folder, "readback.hex"}, readback);
    end
    if (extra != "") begin
      load(extra, present);
      if (present) $readmemh({case_folder, extra}, candidates);
    end
    if (meta[0] !== FORMAT_TAG) begin
      fail($sformatf("%smeta.hex has format tag %h, not %h", case_folder, meta[0], FORMAT_TAG));
    end
    note($sformatf("case %s loaded", name));
  endtask

  // Pseudo-random choices, the same in every simulator

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [47:0] garbage_sample();
    return {next_random(), next_random()}[47:0];
  endfunction

  // Sample driver

  typedef struct packed {
    int         expect_line;
    longint     edge_accepted;
    logic [1:0] mode;
  } entry_t;

  entry_t pending[$];

  bit core_ready = 1'b0;
  bit core_resetting = 1'b0;
  longint last_accept = -1000;
  int accepted = 0;
  int drops = 0;
  int sent_in_stream = 0;
  int outputs_in_stream = 0;
  int hold_line = -1;
  bit stop_stream = 1'b0;
  bit inject_drop = 1'b0;
  longint stream_first_accept = 0;
  longint stream_last_accept = 0;
  realtime stream_first_time = 0.0;
  realtime stream_last_time = 0.0;

  // What each expected line gave, for the windows of writes under traffic
  logic [55:0] got_line [MAX_SYMBOLS];
  logic [1:0] match_line [MAX_SYMBOLS];
  bit seen_line [MAX_SYMBOLS];
  longint accept_line [MAX_SYMBOLS];

  task automatic drive_idle();
    in_valid = 1'b0;
  endtask

  task automatic drive_sample(input logic [47:0] value);
    in_valid = 1'b1;
    {in_s0_i, in_s0_q, in_s1_i, in_s1_q} = value;
  endtask

  // Cycles to the next symbol, and in_valid pulses 1 to 3 cycles after the
  // last one, which the design must drop
  task automatic plan_spacing(input int pattern, output int spacing, output logic [3:0] pulses);
    int choice;
    spacing = 4;
    pulses = '0;
    choice = random_below(100);
    case (pattern)
      GAPS: begin
        if (choice < 50) spacing = 4;
        else if (choice < 90) spacing = 5 + random_below(8);
        else if (choice < 97) spacing = 13 + random_below(20);
        else spacing = 40 + random_below(80);
      end
      DROPS: begin
        if (choice < 40) spacing = 4;
        else if (choice < 55) spacing = 5 + random_below(4);
        else if (choice < 70) pulses = 4'b0010 << random_below(3);
        else if (choice < 80) pulses = 4'b1110;
        else if (choice < 90) pulses = 4'b1010;
        else begin
          spacing = 6;
          pulses = 4'b0110;
        end
      end
      default: ;
    endcase
    if (inject_drop) begin
      pulses[2] = 1'b1;
      inject_drop = 1'b0;
    end
  endtask

  // Send count symbols from a sample line. With a period, the lines repeat,
  // and a count below 0 goes on to stop_stream and a whole number of periods.
  task automatic stream(input int first_sample, input int count, input int first_expect,
                        input logic [1:0] mode, input int pattern, input int period = 0);
    int spacing;
    logic [3:0] pulses;
    int k;
    int sample_line;
    int expect_line;
    longint next_edge;
    longint since;
    k = 0;
    sent_in_stream = 0;
    outputs_in_stream = 0;
    plan_spacing(pattern, spacing, pulses);
    while ((count >= 0 && k < count) || (count < 0 && !(stop_stream && k % period == 0))) begin
      @(negedge core_clk);
      next_edge = cycle + 1;

      // Leave the bus to a reset in progress
      if (!core_ready) begin
        continue;
      end

      since = next_edge - last_accept;
      if (k == hold_line) begin
        drive_idle();
      end else if (since >= spacing) begin
        if (period > 0) begin
          sample_line = first_sample + k % period;
          expect_line = first_expect + (k < period ? k : period + k % period);
        end else begin
          sample_line = first_sample + k;
          expect_line = first_expect + k;
        end
        drive_sample(samples[sample_line]);
        pending.push_back('{expect_line: expect_line, edge_accepted: next_edge, mode: mode});
        accept_line[expect_line] = next_edge;
        seen_line[expect_line] = 1'b0;
        if (k == 0) begin
          stream_first_accept = next_edge;
          stream_first_time = $realtime;
        end
        stream_last_accept = next_edge;
        stream_last_time = $realtime;
        last_accept = next_edge;
        accepted++;
        k++;
        sent_in_stream = k;
        plan_spacing(pattern, spacing, pulses);
      end else if (since < 4 && since >= 1 && pulses[since]) begin
        drive_sample(garbage_sample());
        drops++;
      end else begin
        drive_idle();
      end
    end
    @(negedge core_clk);
    drive_idle();
  endtask

  // Wait until the running stream has sent count symbols
  task automatic wait_for_symbols(input int count);
    do @(negedge core_clk); while (sent_in_stream < count);
  endtask

  // Output monitor

  longint latency = -1;
  bit output_seen = 1'b0;
  logic [55:0] last_output = '0;
  bit core_judged = 1'b0;
  int reset_edges = 0;
  int outputs_checked = 0;
  int outputs_lost = 0;
  longint first_output_edge = 0;
  longint last_output_edge = 0;

  function automatic string output_text(input logic [55:0] value);
    return $sformatf("(%0d,%0d) (%0d,%0d)", $signed(value[55:42]), $signed(value[41:28]),
                     $signed(value[27:14]), $signed(value[13:0]));
  endfunction

  task automatic check_output(input logic [55:0] value);
    entry_t entry;
    logic [63:0] want;
    logic [63:0] other;
    bit defined;
    bit match_old;
    bit match_new;
    if (pending.size() == 0) begin
      fail($sformatf("out_valid with no accepted symbol outstanding, output %s",
                     output_text(value)));
      return;
    end
    entry = pending.pop_front();

    // Same latency for every symbol
    if (latency < 0) begin
      latency = cycle - entry.edge_accepted;
      note($sformatf("output latency %0d cycles, accepting edge to the edge that sees out_valid",
                     latency + 1));
    end else if (cycle - entry.edge_accepted != latency) begin
      fail($sformatf("line %0d came out after %0d cycles, not %0d", entry.expect_line,
                     cycle - entry.edge_accepted + 1, latency + 1));
    end

    // Record the line
    want = expected[entry.expect_line];
    other = alternate[entry.expect_line];
    defined = want[63] === 1'b1;
    match_old = value === want[55:0];
    match_new = value === other[55:0];
    got_line[entry.expect_line] = value;
    match_line[entry.expect_line] = {match_new, match_old};
    seen_line[entry.expect_line] = 1'b1;
    outputs_checked++;
    if (outputs_in_stream == 0) first_output_edge = cycle;
    last_output_edge = cycle;
    outputs_in_stream++;

    // Compare, except where the delay line or the kernels are unknown
    if (!defined || entry.mode == CHECK_NONE) begin
      if (defined && $isunknown(value)) begin
        fail($sformatf("line %0d: unknown output %s", entry.expect_line, output_text(value)));
      end
    end else if (entry.mode == CHECK_EXACT && !match_old) begin
      fail($sformatf("line %0d accepted at cycle %0d: expected %s, got %s", entry.expect_line,
                     entry.edge_accepted, output_text(want[55:0]), output_text(value)));
    end else if (entry.mode == CHECK_EITHER && !match_old && !match_new) begin
      fail($sformatf("line %0d accepted at cycle %0d: expected %s or %s, got %s",
                     entry.expect_line, entry.edge_accepted, output_text(want[55:0]),
                     output_text(other[55:0]), output_text(value)));
    end
  endtask

  always @(negedge core_clk) begin
    logic [55:0] value;
    value = {out_s0_i, out_s0_q, out_s1_i, out_s1_q};
    reset_edges = core_rst_n === 1'b0 ? reset_edges + 1 : 0;
    if (reset_edges >= RESET_ACTS) begin
      core_judged = 1'b1;
    end

    // Judge outputs once a reset has acted
    if (core_judged) begin
      if ($isunknown(out_valid)) begin
        fail("out_valid unknown");
      end else if (out_valid && reset_edges >= RESET_ACTS) begin
        fail("out_valid high while the core is in reset");
      end else if (out_valid) begin
        check_output(value);
        last_output = value;
        output_seen = 1'b1;
      end else if (output_seen && value !== last_output) begin
        fail($sformatf("outputs changed from %s to %s without out_valid",
                       output_text(last_output), output_text(value)));
        last_output = value;
      end
    end

    // Every symbol comes out within the latency, unless a reset clears it
    if (!core_resetting && pending.size() > 0) begin
      if (latency >= 0 && cycle - pending[0].edge_accepted > latency) begin
        fail($sformatf("no output for line %0d accepted at cycle %0d", pending[0].expect_line,
                       pending[0].edge_accepted));
        void'(pending.pop_front());
      end else if (cycle - pending[0].edge_accepted > 200) begin
        fail($sformatf("no output for line %0d within 200 cycles", pending[0].expect_line));
        void'(pending.pop_front());
      end
    end
  end

  // Every output is driven by a flop, so it changes only on a rising edge
  always @(out_valid or out_s0_i or out_s0_q or out_s1_i or out_s1_q) begin
    if (core_judged && (core_clk !== 1'b1 || $realtime != core_rise)) begin
      fail($sformatf("a sample output changed at %0t, away from a core_clk edge", $realtime));
    end
  end

  always @(hreadyout or hresp or hrdata) begin
    if (core_judged && (hclk !== 1'b1 || $realtime != hclk_rise)) begin
      fail($sformatf("an AHB output changed at %0t, away from an hclk edge", $realtime));
    end
  end

  // Wait until every accepted symbol has come out
  task automatic drain();
    int waited;
    waited = 0;
    while (pending.size() > 0 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (pending.size() > 0) begin
      fail($sformatf("%0d symbols never came out", pending.size()));
      pending.delete();
    end
    repeat (4) @(negedge core_clk);
  endtask

  // Resets

  int bridge_transfers = 0;
  longint core_reset_edge = 0;

  // Pulse core_rst_n at an odd time in the cycle. A long pulse may end just
  // before a falling hclk edge, so that the next access meets the first hclk
  // cycle after it, and with garbage in_valid pulses go on meanwhile.
  task automatic core_reset(input realtime width, input bit align, input bit garbage);
    realtime release_time;
    core_ready = 1'b0;
    @(negedge core_clk);
    drive_idle();
    #(RESET_OFFSET);
    core_resetting = 1'b1;
    core_rst_n = 1'b0;
    core_reset_edge = cycle;
    bridge_transfers = 0;
    release_time = $realtime + width;
    if (align) begin
      release_time = next_hclk_fall(release_time) - BEFORE_EDGE;
    end
    fork
      begin
        #(release_time - $realtime);
        core_rst_n = 1'b1;
      end
      begin
        while (garbage && core_rst_n === 1'b0) begin
          @(negedge core_clk);
          if (core_rst_n === 1'b0 && cycle % 4 == 0) begin
            drive_sample(garbage_sample());
          end else begin
            drive_idle();
          end
        end
      end
    join

    // Symbols still in the pipeline are lost
    while (cycle < core_reset_edge + RESET_ACTS) @(negedge core_clk);
    drive_idle();
    outputs_lost += pending.size();
    if (pending.size() > 0) begin
      note($sformatf("core reset removed %0d symbols in flight", pending.size()));
    end
    pending.delete();
    core_resetting = 1'b0;

    repeat (RESET_SETTLE) @(negedge core_clk);
    last_accept = -1000;
    accepted = 0;
    drops = 0;
    core_ready = 1'b1;
  endtask

  // Pulse hresetn; the slave's outputs must settle while it is low
  task automatic fabric_reset(input realtime width, input bit align);
    realtime release_time;
    int edges;
    @(negedge hclk);
    #(RESET_OFFSET);
    hresetn = 1'b0;
    bridge_transfers = 0;
    release_time = $realtime + width;
    if (align) begin
      release_time = next_hclk_fall(release_time) - BEFORE_EDGE;
    end
    edges = 0;
    while (next_hclk_fall($realtime) < release_time) begin
      @(negedge hclk);
      edges++;
      if (edges >= 4 && hreadyout !== 1'b1) begin
        fail($sformatf("hreadyout is %b %0d hclk edges into a fabric reset", hreadyout, edges));
      end
      if (edges >= 5 && hresp !== 1'b0) begin
        fail($sformatf("hresp is %b %0d hclk edges into a fabric reset", hresp, edges));
      end
    end
    #(release_time - $realtime);
    hresetn = 1'b1;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(negedge core_clk);
    #(RESET_OFFSET);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (RESET_SETTLE) @(negedge core_clk);
    if (out_valid !== 1'b0) begin
      fail($sformatf("out_valid is %b after reset", out_valid));
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("hreadyout %b, hresp %b after reset", hreadyout, hresp));
    end
    core_ready = 1'b1;
    wait_bridge();
  endtask

  // Both resets between the tests of one run
  task automatic restart();
    core_ready = 1'b0;
    drive_idle();
    @(negedge hclk);
    #(RESET_OFFSET);
    power_up();
    last_accept = -1000;
    accepted = 0;
    drops = 0;
    foreach (seen_line[i]) seen_line[i] = 1'b0;
    foreach (match_line[i]) match_line[i] = 2'b00;
    foreach (accept_line[i]) accept_line[i] = 0;
  endtask

  // Register and kernel access

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata,
                        output int response, input bit at_once = 1'b0);
    ahb.transfer(write, address, wdata, size, rdata, response, at_once);
    if (response == OKAY) begin
      bridge_transfers++;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int response;
    access(1'b1, address, data, SIZE_WORD, rdata, response);
    if (response != OKAY) begin
      fail($sformatf("write 0x%04h: %s", address, response_name(response)));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int response;
    access(1'b0, address, '0, SIZE_WORD, data, response);
    if (response != OKAY) begin
      fail($sformatf("read 0x%04h: %s", address, response_name(response)));
    end else if ($isunknown(data)) begin
      fail($sformatf("read 0x%04h: unknown data %h", address, data));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] want,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== want) begin
      fail($sformatf("%s: 0x%04h reads %h, expected %h", what, address, data, want));
    end
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address,
                              input logic [2:0] size);
    logic [31:0] rdata;
    int response;
    access(write, address, 32'hFFFF_FFFF, size, rdata, response);
    if (response != ERROR) begin
      fail($sformatf("%s 0x%04h size %0d: %s, expected ERROR", write ? "write" : "read",
                     address, size, response_name(response)));
    end
  endtask

  // Accesses answer ERROR until both bridge halves are out of reset
  task automatic wait_bridge();
    logic [31:0] rdata;
    int response;
    int errors;
    errors = 0;
    forever begin
      access(1'b0, REG_ID, '0, SIZE_WORD, rdata, response);
      if (response == OKAY) break;
      errors++;
      if (response != ERROR || errors > 40) begin
        fail($sformatf("bridge not ready after a reset: %s after %0d ERROR responses",
                       response_name(response), errors));
        break;
      end
    end
    if (response == OKAY && rdata !== ID_VALUE) begin
      fail($sformatf("ID reads %h after a reset", rdata));
    end
  endtask

  function automatic logic [15:0] kernel_address(input int profile, input int slot);
    return KERNEL_BASE + 16'(profile * 256 + slot * 4);
  endfunction

  function automatic bit slot_present(input int slot);
    return slot / 4 >= 8 || slot / 4 < LINEAR_TAPS;
  endfunction

  // Constellation code and the slicer's reset shift
  function automatic logic [31:0] profile_reset(input int profile);
    int code;
    int shift;
    code = profile % 8;
    case (code)
      0: shift = 12;
      1: shift = 11;
      2, 3: shift = 10;
      4, 5: shift = 9;
      default: shift = 8;
    endcase
    return 32'(shift << 8 | code);
  endfunction

  task automatic write_kernel(input int profile, input int slot, input logic [31:0] value);
    write_register(kernel_address(profile, slot), value);
  endtask

  task automatic read_kernel(input int profile, input int slot, output logic [31:0] value);
    read_register(kernel_address(profile, slot), value);
  endtask

  task automatic preload_profiles(input logic [31:0] mask);
    for (int profile = 0; profile < PROFILES; profile++) begin
      if (mask[profile]) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          write_kernel(profile, slot, preload[profile * SLOTS + slot]);
        end
      end
    end
  endtask

  // Read profiles back against the preload, or against the final values
  task automatic check_profiles(input logic [31:0] mask, input bit final_values,
                                input string what);
    logic [31:0] value;
    logic [31:0] want;
    int wrong;
    wrong = 0;
    for (int profile = 0; profile < PROFILES; profile++) begin
      if (mask[profile]) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          read_kernel(profile, slot, value);
          want = final_values ? readback[profile * SLOTS + slot] : preload[profile * SLOTS + slot];
          if (!slot_present(slot)) want = '0;
          if (value !== want) begin
            wrong++;
            fail($sformatf("%s: kernel %0d.%0d reads %h, expected %h", what, profile, slot,
                           value, want));
          end
        end
      end
    end
    note($sformatf("%s: %0d profiles read back, %0d words wrong", what, $countones(mask),
                   wrong));
  endtask

  typedef logic [31:0] snapshot_t [SLOTS];

  task automatic snapshot(input int profile, output snapshot_t words);
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_kernel(profile, slot, words[slot]);
    end
  endtask

  task automatic compare_snapshots(input snapshot_t earlier, input snapshot_t later,
                                   input string what);
    int changed;
    changed = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (earlier[slot] !== later[slot]) begin
        changed++;
        fail($sformatf("%s: slot %0d changed from %h to %h", what, slot, earlier[slot],
                       later[slot]));
      end
    end
    note($sformatf("%s: %0d of %0d words changed", what, changed, SLOTS));
  endtask

  // SYMBOLS may count a symbol accepted during the read
  task automatic expect_symbols(input string what);
    logic [31:0] data;
    int earlier;
    earlier = accepted;
    read_register(REG_SYMBOLS, data);
    if (data < earlier || data > accepted) begin
      fail($sformatf("%s: SYMBOLS reads %0d, expected %0d to %0d", what, data, earlier,
                     accepted));
    end
  endtask

  task automatic expect_status(input bit drop, input bit adapting, input string what);
    expect_register(REG_STATUS, {30'd0, adapting, drop}, what);
  endtask

  // Window of a write under traffic. Each output is the old or the new one:
  // old while the filter read before the write started, new once it ended,
  // and never old again after a new one.
  task automatic check_window(input string what, input int first_line, input int end_line,
                              input longint start_edge, input longint done_edge);
    bit switched;
    int first_new;
    switched = 1'b0;
    first_new = -1;
    for (int line = first_line; line < end_line; line++) begin
      if (!seen_line[line]) begin
        fail($sformatf("%s: line %0d never came out", what, line));
      end else if (expected[line][63] === 1'b1 && match_line[line] == 2'b10) begin
        if (accept_line[line] + LAST_READ < start_edge) begin
          fail($sformatf("%s: line %0d accepted at %0d already used the write issued at %0d",
                         what, line, accept_line[line], start_edge));
        end
        if (!switched) first_new = line;
        switched = 1'b1;
      end else if (expected[line][63] === 1'b1 && match_line[line] == 2'b01) begin
        if (switched) begin
          fail($sformatf("%s: line %0d went back to the old value after line %0d", what, line,
                         first_new));
        end
        if (accept_line[line] > done_edge) begin
          fail($sformatf("%s: line %0d accepted at %0d after the write ended at %0d is old",
                         what, line, accept_line[line], done_edge));
        end
      end
    end
    if (accept_line[end_line - 1] <= done_edge) begin
      fail($sformatf("%s: the write ended at %0d, after its window", what, done_edge));
    end
    if (verbose) begin
      note($sformatf("%s: first new output on line %0d", what, first_new));
    end
  endtask

  function automatic int profile_of(input logic [31:0] ctrl);
    return int'(ctrl[7:4]);
  endfunction

  // Runs, with the kernels, steps and symbol counts of their case files

  task automatic transfers_then(input bit odd, input logic [15:0] address,
                                input logic [31:0] data);
    do begin
      expect_register(REG_ID, ID_VALUE, "ID before a reset");
    end while ((bridge_transfers + 1) % 2 != int'(odd));
    write_register(address, data);
    note($sformatf("%0d transfers since the last reset, the last one a write of 0x%04h",
                   bridge_transfers, address));
  endtask

  logic [31:0] profile_shadow [PROFILES];

  task automatic reset_shadow();
    for (int profile = 0; profile < PROFILES; profile++) begin
      profile_shadow[profile] = profile_reset(profile);
    end
  endtask

  // Writes to PROFILE registers from the first hclk cycle after a reset ends:
  // ERROR until both bridge halves are out of reset, then OKAY, and only the
  // OKAY one may take effect. The handshake of the bridge halves takes several
  // cycles, so the first of them must answer ERROR.
  task automatic first_access(input string what, input int first_register);
    logic [31:0] rdata;
    logic [31:0] marker;
    int response;
    int errors;
    int register;
    int okay_register;
    errors = 0;
    okay_register = -1;
    for (int attempt = 0; attempt < PROFILES; attempt++) begin
      register = (first_register + attempt) % PROFILES;
      marker = 32'h0000_0300 | 32'(attempt % 8);
      access(1'b1, REG_PROFILE0 + 16'(4 * register), marker, SIZE_WORD, rdata, response,
             attempt == 0);
      if (response == OKAY) begin
        if (attempt == 0) begin
          fail($sformatf("%s: the access in the first hclk cycle after the reset answered OKAY",
                         what));
        end
        profile_shadow[register] = marker;
        okay_register = register;
        break;
      end
      if (response != ERROR) begin
        fail($sformatf("%s: access %0d answered %s", what, attempt,
                       response_name(response)));
        break;
      end
      errors++;
    end
    if (okay_register < 0) begin
      fail($sformatf("%s: no OKAY in %0d accesses after the reset", what, PROFILES));
    end
    note($sformatf("%s: %0d ERROR responses, then OKAY", what, errors));
    for (int attempt = 0; attempt <= errors && attempt < PROFILES; attempt++) begin
      register = (first_register + attempt) % PROFILES;
      expect_register(REG_PROFILE0 + 16'(4 * register), profile_shadow[register],
                      $sformatf("%s, access %0d", what, attempt));
    end
    expect_register(REG_ID, ID_VALUE, $sformatf("%s, read after the first OKAY", what));
  endtask

  task automatic expect_core_registers(input logic [31:0] ctrl, input logic [31:0] step,
                                       input bit profiles, input string what);
    expect_register(REG_CTRL, ctrl, what);
    expect_register(REG_STEP, step, what);
    for (int profile = 0; profile < PROFILES && profiles; profile++) begin
      expect_register(REG_PROFILE0 + 16'(4 * profile), profile_shadow[profile], what);
    end
  endtask

  // Core reset with a first access from the hclk cycle after it ends
  task automatic core_reset_with_access(input realtime width, input bit garbage,
                                        input string what);
    fork
      core_reset(width, width > HCLK_PERIOD, garbage);
      begin
        wait (core_rst_n === 1'b0);
        reset_shadow();
        if (width > 8.0 * HCLK_PERIOD) begin
          repeat (4) @(negedge hclk);
          expect_error(1'b0, REG_CTRL, SIZE_WORD);
        end
        wait (core_rst_n === 1'b1);
        first_access(what, 0);
      end
    join
  endtask

  // Sustained workload: line rate, adapting, bit-exact

  task automatic run_workload();
    int count;
    real input_rate;
    real output_rate;
    real figure;
    load_case("workload", 1'b0, 1'b1);
    count = meta[1];
    watchdog_ns = 60000.0 + 6.0 * count * core_period_ns;
    preload_profiles(meta[4]);
    write_register(REG_STEP, meta[3]);
    write_register(REG_CTRL, meta[2]);

    note($sformatf("workload: %0d symbols at line rate", count));
    stream(0, count, 0, CHECK_EXACT, LINE_RATE);
    drain();

    // Measure the throughput at both ends
    if (outputs_in_stream != count) begin
      fail($sformatf("workload: %0d outputs for %0d symbols", outputs_in_stream, count));
    end
    input_rate = real'(stream_last_accept - stream_first_accept) / real'(count - 1);
    output_rate = outputs_in_stream > 1 ? real'(last_output_edge - first_output_edge)
                                          / real'(outputs_in_stream - 1) : 1.0e6;
    figure = input_rate > output_rate ? input_rate : output_rate;
    $display("FIGURE cycles_per_symbol %0.3f", figure);
    $display("FIGURE workload_start_ns %0.0f", stream_first_time);
    $display("FIGURE workload_end_ns %0.0f", stream_last_time);
    if (figure > 4.0) begin
      fail($sformatf("workload: %0.3f cycles per symbol", figure));
    end

    expect_symbols("workload");
    expect_status(1'b0, 1'b1, "workload");
    check_profiles(meta[5], 1'b1, "kernels after the workload");
  endtask

  // Every profile read back idle and under traffic

  task automatic run_readback();
    int period;
    int frozen_profile;
    int zero_count;
    int zero_profile;
    int adapting_profile;
    int adapting_count;
    int first_read;
    int read_stride;
    int span;
    int zero_line;
    int adapting_line;
    logic [31:0] value;
    load_case("readback", 1'b0, 1'b1, "candidates.hex");
    period = meta[1];
    frozen_profile = meta[2];
    zero_count = meta[3];
    zero_profile = meta[4];
    adapting_profile = meta[5];
    adapting_count = meta[6];
    first_read = meta[7];
    read_stride = meta[8];
    span = meta[9];
    watchdog_ns = 600000.0;

    preload_profiles(meta[11]);
    check_profiles(meta[11], 1'b0, "idle read-back");

    // Read every profile while a frozen profile runs at line rate
    write_register(REG_CTRL, {24'd0, 4'(frozen_profile), 4'd1});
    stop_stream = 1'b0;
    fork
      stream(0, -1, 0, CHECK_EXACT, LINE_RATE, period);
      begin
        wait_for_symbols(8);
        check_profiles(meta[11], 1'b0, "read-back under line-rate traffic");
        stop_stream = 1'b1;
      end
    join
    drain();
    note($sformatf("frozen stream: %0d symbols", sent_in_stream));

    // Reset while idle, so that the number of periods does not matter
    core_reset(5.0, 1'b0, 1'b0);
    wait_bridge();

    // Profile without nonlinear kernels
    zero_line = period;
    write_register(REG_CTRL, {24'd0, 4'(zero_profile), 4'd1});
    stream(zero_line, zero_count, 2 * period, CHECK_EXACT, LINE_RATE);
    drain();

    // Reads of the adapting profile: one of the values it had while the read was served
    adapting_line = period + zero_count;
    write_register(REG_STEP, meta[10]);
    write_register(REG_CTRL, {24'd0, 4'(adapting_profile), 4'd0});
    fork
      stream(adapting_line, adapting_count, 2 * period + zero_count, CHECK_EXACT, LINE_RATE);
      for (int slot = 0; slot < SLOTS; slot++) begin
        int symbol;
        int last;
        bit found;
        symbol = first_read + read_stride * slot;
        wait_for_symbols(symbol + 1);
        read_kernel(adapting_profile, slot, value);
        last = sent_in_stream - 1;
        if (last - (symbol - 4) >= span) begin
          fail($sformatf("read of slot %0d took until symbol %0d", slot, last));
        end
        found = 1'b0;
        for (int offset = 0; offset < span && offset <= last - (symbol - 4); offset++) begin
          if (value === candidates[slot * span + offset]) found = 1'b1;
        end
        if (!found) begin
          fail($sformatf("adapting read of slot %0d: %h is no value it had from symbol %0d to %0d",
                         slot, value, symbol - 4, last));
        end
      end
    join
    drain();
    expect_status(1'b0, 1'b1, "adapting profile");
    check_profiles(meta[12], 1'b1, "adapting profile after the stream");
  endtask

  // Convergence on the channel, then freeze

  task automatic run_adaptation();
    int converging;
    int frozen;
    int before_freeze;
    int after_freeze;
    int freeze_at;
    int window;
    int dense_count;
    logic [31:0] dense_profiles;
    int line;
    real first_power;
    real last_power;
    snapshot_t first_words;
    snapshot_t second_words;
    load_case("adaptation", 1'b0, 1'b1);
    converging = meta[1];
    frozen = meta[2];
    before_freeze = meta[3];
    after_freeze = meta[4];
    freeze_at = meta[5];
    window = meta[6];
    dense_count = meta[10];
    dense_profiles = meta[12];
    watchdog_ns = 200000.0;

    preload_profiles(meta[8]);
    write_register(REG_STEP, meta[7]);
    write_register(REG_CTRL, 32'h0000_0000);

    note($sformatf("adaptation: %0d symbols converging", converging));
    stream(0, converging, 0, CHECK_EXACT, LINE_RATE);
    drain();

    // The error power against the QPSK decisions must fall
    first_power = error_power(LINEAR_TAPS, window);
    last_power = error_power(converging - window, window);
    note($sformatf("error power falls from %0.1f dB to %0.1f dB", first_power, last_power));
    if (last_power > first_power - 3.0) begin
      fail("adaptation: the error power did not fall by 3 dB");
    end
    expect_status(1'b0, 1'b1, "while adapting");
    check_profiles(meta[9], 1'b1, "kernels after converging");

    // Freeze while idle: outputs follow the model, kernels stay
    write_register(REG_CTRL, 32'h0000_0001);
    line = converging;
    stream(line, frozen, line, CHECK_EXACT, LINE_RATE);
    drain();
    expect_status(1'b0, 1'b0, "frozen");
    check_profiles(meta[9], 1'b1, "kernels after the frozen stream");

    // Freeze written under traffic: the kernels stop changing
    write_register(REG_CTRL, 32'h0000_0000);
    line += frozen;
    fork
      stream(line, before_freeze, line, CHECK_EXACT, LINE_RATE);
      begin
        wait_for_symbols(freeze_at + 1);
        write_register(REG_CTRL, 32'h0000_0001);
      end
    join
    drain();
    snapshot(0, first_words);
    line += before_freeze;
    stream(line, after_freeze, line, CHECK_NONE, LINE_RATE);
    drain();
    snapshot(0, second_words);
    compare_snapshots(first_words, second_words, "kernels after freeze under traffic");
    expect_status(1'b0, 1'b0, "after freeze under traffic");

    // Adapt on each dense constellation in turn, bit-exact
    line += after_freeze;
    write_register(REG_STEP, meta[11]);
    for (int profile = 0; profile < PROFILES; profile++) begin
      if (dense_profiles[profile]) begin
        note($sformatf("adaptation: %0d symbols on profile %0d, constellation code %0d",
                       dense_count, profile, profile_reset(profile) & 7));
        write_register(REG_CTRL, {24'd0, 4'(profile), 4'd0});
        stream(line, dense_count, line, CHECK_EXACT, LINE_RATE);
        drain();
        line += dense_count;
      end
    end
    expect_status(1'b0, 1'b1, "while adapting on the dense constellations");
    check_profiles(dense_profiles, 1'b1, "kernels after adapting on the dense constellations");
  endtask

  function automatic real error_power(input int first, input int count);
    real total;
    real part;
    real decision;
    logic [55:0] value;
    total = 0.0;
    for (int line = first; line < first + count; line++) begin
      value = got_line[line];
      for (int index = 0; index < 4; index++) begin
        part = real'($signed(value[14 * index +: 14]));
        decision = part >= 0.0 ? 4096.0 : -4096.0;
        total += (part - decision) * (part - decision);
      end
    end
    return 10.0 * $log10(total / (4.0 * count) / 67108864.0 + 1.0e-30);
  endfunction

  // Nonlinear kernels over the whole rounding range, every profile frozen in turn

  task automatic run_rounding();
    int fill;
    int count;
    int line;
    load_case("rounding", 1'b0, 1'b0);
    fill = meta[1];
    count = meta[2];
    watchdog_ns = 150000.0;
    preload_profiles(meta[3]);

    // Fill the delay line first
    stream(0, fill, 0, CHECK_EXACT, LINE_RATE);
    drain();
    line = fill;
    for (int profile = 0; profile < PROFILES; profile++) begin
      write_register(REG_CTRL, {24'd0, 4'(profile), 4'd1});
      stream(line, count, line, CHECK_EXACT, LINE_RATE);
      drain();
      line += count;
    end
    note($sformatf("rounding: %0d profiles of %0d symbols", PROFILES, count));
    expect_status(1'b0, 1'b0, "after the rounding sweep");
    check_profiles(meta[3], 1'b0, "kernels after the rounding sweep");
  endtask

  // Profile switch under traffic

  task automatic run_profile_switch();
    int count;
    int first_switch;
    int spacing;
    int switches;
    int first_profile;
    int second_profile;
    int adapting_before;
    int adapting_after;
    int line;
    longint starts [32];
    longint dones [32];
    snapshot_t first_words;
    snapshot_t second_words;
    load_case("profile_switch", 1'b1, 1'b1);
    count = meta[1];
    first_switch = meta[2];
    spacing = meta[3];
    switches = meta[4];
    first_profile = meta[5];
    second_profile = meta[6];
    adapting_before = meta[7];
    adapting_after = meta[8];
    watchdog_ns = 200000.0;

    preload_profiles(meta[10]);
    write_register(REG_STEP, meta[9]);
    write_register(REG_CTRL, {24'd0, 4'(first_profile), 4'd1});

    // Switch back and forth with freeze, at a new hclk offset each time
    fork
      stream(0, count, 0, CHECK_EITHER, LINE_RATE);
      for (int index = 0; index < switches; index++) begin
        wait_for_symbols(first_switch + spacing * index + 1);
        repeat (index % 8) @(negedge hclk);
        starts[index] = cycle;
        write_register(REG_CTRL, {24'd0, 4'(index % 2 ? first_profile : second_profile), 4'd1});
        dones[index] = cycle;
      end
    join
    drain();
    for (int index = 0; index < switches; index++) begin
      int first_line;
      first_line = first_switch - 2 + spacing * index;
      check_window($sformatf("switch %0d", index), first_line, first_line + spacing,
                   starts[index], dones[index]);
    end

    // Switch while adapting: the new profile is held off
    write_register(REG_CTRL, {24'd0, 4'(first_profile), 4'd0});
    line = count;
    fork
      stream(line, adapting_before + adapting_after, line, CHECK_EITHER, LINE_RATE);
      begin
        wait_for_symbols(adapting_before + 1);
        starts[0] = cycle;
        write_register(REG_CTRL, {24'd0, 4'(second_profile), 4'd0});
        dones[0] = cycle;
      end
    join
    drain();
    check_window("switch while adapting", line + adapting_before - 2,
                 line + adapting_before + adapting_after, starts[0], dones[0]);
    check_profiles(meta[11], 1'b1, "new profile within its hold-off");

    // The old profile is no longer updated
    snapshot(first_profile, first_words);
    stream(line, 3 * SLOTS / 8, line, CHECK_NONE, LINE_RATE);
    drain();
    snapshot(first_profile, second_words);
    compare_snapshots(first_words, second_words, "old profile after the switch");

    // Read a kernel at the first symbol on a new profile
    read_at_switch(first_profile, second_profile);
  endtask

  // Kernel reads at the first symbol on a new profile
  // At that symbol's phase 0 the store still holds word 0 of the old profile,
  // so a read of SRAM K6 must not take the filter's slot there. Each round
  // starts the stream one core cycle later against the read, and its outputs
  // must equal those of a round without a read.
  localparam int SWITCH_ROUNDS = 16;
  localparam int SWITCH_LEAD = 6;
  localparam int SWITCH_HISTORY = 8;
  localparam int SWITCH_SYMBOLS = 4;
  localparam int SWITCH_SLOT = 40;

  task automatic read_at_switch(input int old_profile, input int new_profile);
    logic [31:0] old_words [2];
    logic [31:0] new_words [2];
    logic [31:0] word;
    logic [55:0] reference [SWITCH_SYMBOLS];
    int wrong_outputs;
    int wrong_reads;
    note($sformatf("read at switch: %0d rounds from profile %0d to %0d", SWITCH_ROUNDS,
                   old_profile, new_profile));

    // Check that word 0 of K6 tells the two profiles apart
    for (int half = 0; half < 2; half++) begin
      read_kernel(old_profile, SWITCH_SLOT + 16 * half, old_words[half]);
      read_kernel(new_profile, SWITCH_SLOT + 16 * half, new_words[half]);
    end
    if (old_words[0] === new_words[0] && old_words[1] === new_words[1]) begin
      fail($sformatf("read at switch: profiles %0d and %0d hold the same word 0 of K6",
                     old_profile, new_profile));
    end

    wrong_outputs = 0;
    wrong_reads = 0;
    for (int round = -1; round < SWITCH_ROUNDS; round++) begin
      // Fill the delay line on the old profile
      write_register(REG_CTRL, {24'd0, 4'(old_profile), 4'd1});
      stream(0, SWITCH_HISTORY, 0, CHECK_NONE, LINE_RATE);
      drain();

      // Switch, then start the stream against the read
      write_register(REG_CTRL, {24'd0, 4'(new_profile), 4'd1});
      fork
        begin
          repeat (round < 0 ? 0 : round) @(negedge core_clk);
          stream(SWITCH_HISTORY, SWITCH_SYMBOLS, SWITCH_HISTORY, CHECK_NONE, LINE_RATE);
        end
        begin
          if (round >= 0) begin
            repeat (SWITCH_LEAD) @(negedge core_clk);
            read_kernel(new_profile, SWITCH_SLOT, word);
            if (word !== new_words[0]) begin
              wrong_reads++;
              fail($sformatf("read at switch, round %0d: kernel %0d.%0d reads %h, expected %h",
                             round, new_profile, SWITCH_SLOT, word, new_words[0]));
            end
          end
        end
      join
      drain();

      // Compare with the round without a read
      for (int k = 0; k < SWITCH_SYMBOLS; k++) begin
        if (round < 0) begin
          reference[k] = got_line[SWITCH_HISTORY + k];
        end else if (got_line[SWITCH_HISTORY + k] !== reference[k]) begin
          wrong_outputs++;
          fail($sformatf("read at switch, round %0d: symbol %0d on profile %0d gave %s, not %s",
                         round, k, new_profile, output_text(got_line[SWITCH_HISTORY + k]),
                         output_text(reference[k])));
        end
      end
    end
    note($sformatf("read at switch: %0d rounds, %0d outputs and %0d reads wrong", SWITCH_ROUNDS,
                   wrong_outputs, wrong_reads));
  endtask

  // Each reset alone under traffic

  task automatic fabric_reset_case(input int index, input realtime width, input bit odd,
                                   input bit read_in_flight, input logic [31:0] ctrl,
                                   input logic [31:0] step, input bit late = 1'b0);
    string what;
    logic [31:0] rdata;
    int response;
    what = $sformatf("fabric reset %0d", index);

    // The last transfer clears STATUS.drop, then a drop sets it again
    transfers_then(odd, REG_STATUS, 32'h0000_0001);
    inject_drop = 1'b1;
    wait (!inject_drop);
    repeat (12) @(negedge core_clk);
    if (read_in_flight) begin
      fork
        begin
          access(1'b0, REG_CTRL, '0, SIZE_WORD, rdata, response);
          if (response != LOST) begin
            note($sformatf("%s: the read in flight ended with %s", what,
                           response_name(response)));
          end
        end
        begin
          repeat (2) @(negedge hclk);
          fabric_reset(width, 1'b1);
        end
      join
    end else begin
      if (late) @(negedge hclk);
      fabric_reset(width, width > HCLK_PERIOD);
    end
    note($sformatf("%s, %0.1f ns", what, width));
    // The retries walk up from a profile far from the active profile 0,
    // whose slicer entry must not change while the core adapts
    first_access(what, 1 + index);

    // A replayed clear would have cleared the drop
    expect_status(1'b1, 1'b1, $sformatf("%s, no replayed write", what));
    expect_core_registers(ctrl, step, 1'b0, what);
  endtask

  task automatic run_resets();
    int lengths [3];
    int fabric_at [3];
    int adapting_at;
    int frozen_at [2];
    logic [31:0] step;
    int line;
    snapshot_t first_words;
    snapshot_t second_words;
    load_case("resets", 1'b0, 1'b1);
    for (int index = 0; index < 3; index++) begin
      lengths[index] = meta[1 + index];
      fabric_at[index] = meta[4 + index];
    end
    adapting_at = meta[7];
    frozen_at[0] = meta[8];
    frozen_at[1] = meta[9];
    step = meta[10];
    watchdog_ns = 300000.0;
    reset_shadow();

    preload_profiles(meta[11]);
    write_register(REG_STEP, step);
    write_register(REG_CTRL, 32'h0000_0000);

    // Fabric resets while adapting: the core goes on, bit-exact
    fork
      stream(0, lengths[0], 0, CHECK_EXACT, LINE_RATE);
      begin
        wait_for_symbols(fabric_at[0]);
        fabric_reset_case(1, 6.0 * HCLK_PERIOD, 1'b1, 1'b0, 32'h0, step);
        wait_for_symbols(fabric_at[1]);
        fabric_reset_case(2, 2.0 * HCLK_PERIOD, 1'b0, 1'b1, 32'h0, step);
        wait_for_symbols(fabric_at[2]);
        fabric_reset_case(3, 0.4, 1'b1, 1'b0, 32'h0, step);
        // The same short pulse one hclk period later meets the core clock
        // at the other phase alignment
        fabric_reset_case(4, 0.4, 1'b1, 1'b0, 32'h0, step, 1'b1);
      end
    join
    drain();
    check_profiles(meta[12], 1'b1, "kernels after the fabric resets");
    write_register(REG_STATUS, 32'h0000_0001);

    // Core reset while adapting: registers reset, kernels then stay
    line = lengths[0];
    hold_line = adapting_at;
    fork
      stream(line, lengths[1], line, CHECK_EXACT, LINE_RATE);
      begin
        wait_for_symbols(adapting_at - 30);
        transfers_then(1'b1, REG_STEP, step);
        while (sent_in_stream < adapting_at) @(negedge core_clk);
        core_reset_with_access(40.0, 1'b1, "core reset while adapting");
        hold_line = -1;
        expect_core_registers(CTRL_RESET, STEP_RESET, 1'b1, "after a core reset while adapting");
        expect_status(1'b0, 1'b0, "after a core reset while adapting");
        expect_symbols("after a core reset while adapting");
      end
    join
    drain();
    snapshot(0, first_words);

    // Core reset right after the last symbol, with the sample input idle
    hold_line = 39;
    fork
      stream(line, 40, line, CHECK_NONE, LINE_RATE);
      begin
        transfers_then(1'b0, REG_STEP, 32'h0000_0A05);
        hold_line = -1;
        wait_for_symbols(40);
      end
    join
    core_reset_with_access(30.0, 1'b0, "core reset with the input idle");
    expect_core_registers(CTRL_RESET, STEP_RESET, 1'b1, "after a core reset with the input idle");
    expect_status(1'b0, 1'b0, "after a core reset with the input idle");
    expect_symbols("after a core reset with the input idle");
    snapshot(0, second_words);
    compare_snapshots(first_words, second_words, "kernels after core resets, freeze 1");

    // Kernels written again; long and short core resets with freeze, bit-exact
    preload_profiles(meta[11]);
    line += lengths[1];
    hold_line = frozen_at[0];
    fork
      stream(line, lengths[2], line, CHECK_EXACT, LINE_RATE);
      begin
        wait_for_symbols(frozen_at[0] - 30);
        transfers_then(1'b1, REG_STEP, 32'h0000_0A05);
        while (sent_in_stream < frozen_at[0]) @(negedge core_clk);
        hold_line = frozen_at[1];
        core_reset_with_access(30.0, 1'b1, "long core reset while frozen");
        expect_core_registers(CTRL_RESET, STEP_RESET, 1'b0, "after a long core reset");
        wait_for_symbols(frozen_at[1] - 30);
        transfers_then(1'b0, REG_STEP, 32'h0000_0A05);
        while (sent_in_stream < frozen_at[1]) @(negedge core_clk);
        hold_line = -1;
        core_reset_with_access(0.4, 1'b0, "short core reset while frozen");
        expect_core_registers(CTRL_RESET, STEP_RESET, 1'b0, "after a short core reset");
      end
    join
    drain();
    expect_symbols("after the core resets");
    check_profiles(meta[11], 1'b0, "kernels after the core resets");
  endtask

  // Host kernel writes at every phase offset under traffic

  task automatic run_host_writes();
    int spacing;
    int line;
    int write_index;
    int profile;
    logic [31:0] value;
    longint starts [64];
    longint dones [64];
    load_case("host_writes", 1'b1, 1'b1, "writes.hex");
    spacing = meta[1];
    watchdog_ns = 300000.0;
    preload_profiles(meta[8]);

    line = 0;
    write_index = 0;
    for (int part = 0; part < 2; part++) begin
      int first_write;
      int writes;
      int count;
      int part_first_index;
      first_write = meta[2 + 3 * part];
      writes = meta[3 + 3 * part];
      count = first_write + writes * spacing;
      profile = profile_of(meta[4 + 3 * part]);
      write_register(REG_CTRL, meta[4 + 3 * part]);
      part_first_index = write_index;
      note($sformatf("part %0d: %0d writes, CTRL %h", part + 1, writes, meta[4 + 3 * part]));
      fork
        stream(line, count, line, CHECK_EITHER, LINE_RATE);
        for (int index = 0; index < writes; index++) begin
          int entry;
          entry = part_first_index + index;
          wait_for_symbols(first_write + spacing * index + 1);
          repeat (index / 4) @(negedge hclk);
          starts[entry] = cycle;
          write_kernel(profile, int'(candidates[3 * entry]), candidates[3 * entry + 1]);
          dones[entry] = cycle;
          read_kernel(profile, int'(candidates[3 * entry]), value);
          if (value !== candidates[3 * entry + 2]) begin
            fail($sformatf("write %0d: slot %0d reads %h after writing %h, expected %h", entry,
                           candidates[3 * entry], value, candidates[3 * entry + 1],
                           candidates[3 * entry + 2]));
          end
        end
      join
      drain();
      for (int index = 0; index < writes; index++) begin
        int entry;
        int first_line;
        entry = part_first_index + index;
        first_line = line + first_write - 2 + spacing * index;
        check_window($sformatf("write %0d to slot %0d", entry, candidates[3 * entry]),
                     first_line, first_line + spacing, starts[entry], dones[entry]);
      end
      write_index += writes;
      line += count;
    end
    check_profiles(meta[9], 1'b1, "kernels after the host writes");
    expect_status(1'b0, 1'b1, "host writes while adapting");
  endtask

  // Samples closer than four cycles

  task automatic run_drops();
    int lengths [3];
    int line;
    load_case("drops", 1'b0, 1'b1);
    for (int index = 0; index < 3; index++) lengths[index] = meta[1 + index];
    watchdog_ns = 200000.0;
    preload_profiles(meta[5]);
    write_register(REG_STEP, meta[4]);
    write_register(REG_CTRL, 32'h0000_0000);

    // Drops of every spacing, in_valid held high among them
    drops = 0;
    stream(0, lengths[0], 0, CHECK_EXACT, DROPS);
    drain();
    note($sformatf("%0d samples dropped by spacing", drops));
    if (drops == 0) fail("drops: no sample was dropped");
    expect_status(1'b1, 1'b1, "after drops");
    expect_symbols("after drops");
    write_register(REG_STATUS, 32'hFFFF_FFFE);
    expect_status(1'b1, 1'b1, "after writing 0 to STATUS.drop");
    write_register(REG_STATUS, 32'h0000_0001);
    expect_status(1'b0, 1'b1, "after writing 1 to STATUS.drop");

    // No drops: the bit stays clear, also through a clear under traffic
    line = lengths[0];
    fork
      stream(line, lengths[1], line, CHECK_EXACT, GAPS);
      begin
        wait_for_symbols(lengths[1] / 2);
        write_register(REG_STATUS, 32'h0000_0001);
      end
    join
    drain();
    expect_status(1'b0, 1'b1, "after a stream without drops");

    // Drops, then a clear under traffic that has no more drops
    line += lengths[1];
    stream(line, lengths[2] / 2, line, CHECK_EXACT, DROPS);
    line += lengths[2] / 2;
    fork
      stream(line, lengths[2] - lengths[2] / 2, line, CHECK_EXACT, LINE_RATE);
      begin
        wait_for_symbols(8);
        expect_status(1'b1, 1'b1, "drops before a clear under traffic");
        write_register(REG_STATUS, 32'h0000_0001);
      end
    join
    drain();
    expect_status(1'b0, 1'b1, "after a clear under traffic");
    expect_symbols("after all drops");
    check_profiles(meta[6], 1'b1, "kernels after drops");
  endtask

  // Gaps between symbols while adapting

  task automatic run_gaps();
    int count;
    load_case("gaps", 1'b0, 1'b1);
    count = meta[1];
    watchdog_ns = 200000.0;
    preload_profiles(meta[3]);
    write_register(REG_STEP, meta[2]);
    write_register(REG_CTRL, 32'h0000_0000);
    stream(0, count, 0, CHECK_EXACT, GAPS);
    drain();
    note($sformatf("gaps: %0d symbols over %0d cycles", count,
                   stream_last_accept - stream_first_accept));
    expect_symbols("after gaps");
    expect_status(1'b0, 1'b1, "after gaps");
    check_profiles(meta[4], 1'b1, "kernels after gaps");
  endtask

  // Kernel map at five taps

  // Read one profile back against the rewritten set or an update snapshot
  task automatic check_words(input int profile, input bit snapshot, input int offset,
                             output int wrong, input string what);
    logic [31:0] value;
    logic [31:0] want;
    wrong = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_kernel(profile, slot, value);
      want = snapshot ? updates[offset + slot] : rewrite[offset + slot];
      if (!slot_present(slot)) want = '0;
      if (value !== want) begin
        wrong++;
        fail($sformatf("%s: kernel %0d.%0d reads %h, expected %h", what, profile, slot, value,
                       want));
      end
    end
  endtask

  task automatic check_rewrite(input logic [31:0] mask, input string what);
    int wrong;
    int total;
    total = 0;
    for (int profile = 0; profile < PROFILES; profile++) begin
      if (mask[profile]) begin
        check_words(profile, 1'b0, profile * SLOTS, wrong, what);
        total += wrong;
      end
    end
    note($sformatf("%s: %0d profiles read back, %0d words wrong", what, $countones(mask), total));
  endtask

  task automatic write_table(input logic [31:0] mask);
    for (int profile = 0; profile < PROFILES; profile++) begin
      if (mask[profile]) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          write_kernel(profile, slot, rewrite[profile * SLOTS + slot]);
        end
      end
    end
  endtask

  task automatic run_kernel_map();
    int fill;
    int count;
    int period;
    int traffic_profile [2];
    int step_profile;
    int held_off;
    int adapting;
    logic [31:0] all_profiles;
    int limit_profile;
    int sample_line;
    int expect_line;
    bit present;
    load_case("kernel_map", 1'b0, 1'b1);
    load("rewrite.hex", present);
    if (present) $readmemh({case_folder, "rewrite.hex"}, rewrite);
    load("updates.hex", present);
    if (present) $readmemh({case_folder, "updates.hex"}, updates);
    load("limits.hex", present);
    if (present) $readmemh({case_folder, "limits.hex"}, limits);
    fill = meta[1];
    count = meta[2];
    period = meta[3];
    traffic_profile[0] = meta[4];
    traffic_profile[1] = meta[5];
    step_profile = meta[6];
    held_off = meta[7];
    adapting = meta[9];
    all_profiles = meta[10];
    limit_profile = meta[12];
    watchdog_ns = 800000.0;

    // Write and read every profile idle
    preload_profiles(all_profiles);
    check_profiles(all_profiles, 1'b0, "kernel map, idle read-back");

    // Run every profile frozen, so that each unit shows its own kernels
    write_register(REG_CTRL, 32'h0000_0001);
    stream(0, fill, 0, CHECK_EXACT, LINE_RATE);
    drain();
    sample_line = fill;
    expect_line = fill;
    for (int profile = 0; profile < PROFILES; profile++) begin
      write_register(REG_CTRL, {24'd0, 4'(profile), 4'd1});
      stream(sample_line, count, expect_line, CHECK_EXACT, LINE_RATE);
      drain();
      sample_line += count;
      expect_line += count;
    end
    note($sformatf("kernel map: %0d profiles frozen on the idle-written kernels", PROFILES));

    // Write and read the other profiles under line-rate traffic
    for (int index = 0; index < 2; index++) begin
      logic [31:0] written;
      written = index == 0 ? all_profiles & ~(32'd1 << traffic_profile[0])
                           : 32'd1 << traffic_profile[0];
      write_register(REG_CTRL, {24'd0, 4'(traffic_profile[index]), 4'd1});
      stop_stream = 1'b0;
      fork
        stream(sample_line, -1, expect_line, CHECK_EXACT, LINE_RATE, period);
        begin
          wait_for_symbols(8);
          write_table(written);
          if (index == 0) begin
            check_rewrite(written, "kernel map, read-back under traffic");
          end else begin
            check_rewrite(all_profiles, "kernel map, read-back of all profiles under traffic");
          end
          stop_stream = 1'b1;
        end
      join
      drain();
      note($sformatf("kernel map: profile %0d ran %0d symbols while the host wrote the kernels",
                     traffic_profile[index], sent_in_stream));
      sample_line += period;
      expect_line += 2 * period;
    end

    // Run every profile frozen on the kernels written under traffic
    for (int profile = 0; profile < PROFILES; profile++) begin
      write_register(REG_CTRL, {24'd0, 4'(profile), 4'd1});
      stream(sample_line, count, expect_line, CHECK_EXACT, LINE_RATE);
      drain();
      sample_line += count;
      expect_line += count;
    end
    note($sformatf("kernel map: %0d profiles frozen on the kernels written under traffic",
                   PROFILES));

    // Reset while idle, then read back after each of the first eight updates
    core_reset(5.0, 1'b0, 1'b0);
    wait_bridge();
    write_register(REG_STEP, meta[8]);
    write_register(REG_CTRL, {24'd0, 4'(step_profile), 4'd0});
    stream(sample_line, held_off, expect_line, CHECK_EXACT, LINE_RATE);
    drain();
    sample_line += held_off;
    expect_line += held_off;
    for (int sram = 0; sram < 8; sram++) begin
      int wrong;
      stream(sample_line, 1, expect_line, CHECK_EXACT, LINE_RATE);
      drain();
      sample_line++;
      expect_line++;
      check_words(step_profile, 1'b1, sram * SLOTS, wrong,
                  $sformatf("kernel map, after the update of K%0d", sram));
      note($sformatf("kernel map: symbol %0d updated K%0d, %0d words wrong", held_off + sram,
                     sram, wrong));
    end

    // Adapt on every profile in turn at line rate
    for (int profile = 0; profile < PROFILES; profile++) begin
      write_register(REG_CTRL, {24'd0, 4'(profile), 4'd0});
      stream(sample_line, adapting, expect_line, CHECK_EXACT, LINE_RATE);
      drain();
      sample_line += adapting;
      expect_line += adapting;
    end

    // Adapt one profile from kernels at their limits, so that updates saturate
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_kernel(limit_profile, slot, limits[slot]);
    end
    write_register(REG_CTRL, {24'd0, 4'(limit_profile), 4'd0});
    stream(sample_line, adapting, expect_line, CHECK_EXACT, LINE_RATE);
    drain();
    sample_line += adapting;
    expect_line += adapting;
    expect_status(1'b0, 1'b1, "kernel map, adapting");
    if (sample_line != int'(meta[13]) || expect_line != int'(meta[14])) begin
      fail($sformatf("kernel map: %0d sample and %0d expected lines run, the case has %0d and %0d",
                     sample_line, expect_line, meta[13], meta[14]));
    end
    check_profiles(meta[11], 1'b1, "kernel map, every profile after adapting");
  endtask

  // Nonlinear kernels adapted from zero beside converged linear kernels

  // Error power of the recorded outputs against a square grid of decisions
  function automatic real grid_error_power(input int first, input int count, input int levels,
                                           input int shift);
    real total;
    int part;
    int index;
    int error;
    logic [55:0] value;
    total = 0.0;
    for (int line = first; line < first + count; line++) begin
      value = got_line[line];
      for (int lane = 0; lane < 4; lane++) begin
        part = $signed(value[14 * lane +: 14]);
        index = part >>> (shift + 1);
        if (index < -levels / 2) index = -levels / 2;
        if (index > levels / 2 - 1) index = levels / 2 - 1;
        error = ((2 * index + 1) << shift) - part;
        total += real'(error) * real'(error);
      end
    end
    return 10.0 * $log10(total / (4.0 * count) / 67108864.0 + 1.0e-30);
  endfunction

  task automatic run_nonlinear_start();
    int count;
    int window;
    int profile;
    real required;
    real levels [2];
    load_case("nonlinear_start", 1'b0, 1'b1);
    count = meta[1];
    window = meta[2];
    profile = meta[3];
    required = real'(meta[6]) / 1000.0;
    watchdog_ns = 300000.0;

    // Run the linear kernels alone, then the same symbols with the nonlinear kernels from zero
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        core_reset(5.0, 1'b0, 1'b0);
        wait_bridge();
      end
      preload_profiles(meta[9]);
      write_register(REG_STEP, meta[4 + pass]);
      write_register(REG_CTRL, {24'd0, 4'(profile), 4'd0});
      note($sformatf("nonlinear start: pass %0d, %0d symbols with STEP %h", pass + 1, count,
                     meta[4 + pass]));
      stream(0, count, pass * count, CHECK_EXACT, LINE_RATE);
      drain();
      levels[pass] = grid_error_power((pass + 1) * count - window, window, meta[7], meta[8]);
    end
    check_profiles(meta[10], 1'b1, "kernels after the nonlinear pass");

    // Check that the nonlinear kernels lower the error power within the pass
    note($sformatf("error power over the last %0d symbols: %0.2f dB linear only, %0.2f dB with nonlinear kernels from zero, %0.2f dB required drop",
                   window, levels[0], levels[1], required));
    if (levels[0] - levels[1] < required) begin
      fail($sformatf("nonlinear start: the error power fell by %0.2f dB in %0d symbols, not by %0.2f dB",
                     levels[0] - levels[1], count, required));
    end
  endtask

  // Register map

  task automatic check_write_mask(input logic [15:0] address, input logic [31:0] mask,
                                  input logic [31:0] restore);
    logic [31:0] patterns [4];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[index]) begin
      write_register(address, patterns[index]);
      expect_register(address, patterns[index] & mask, "read after write");
    end
    write_register(address, restore);
  endtask

  function automatic int present_slot(input int profile);
    int slot;
    slot = (7 * profile + 3) % SLOTS;
    while (!slot_present(slot)) slot = (slot + 4) % SLOTS;
    return slot;
  endfunction

  task automatic run_registers();
    logic [15:0] unmapped [19];
    logic [31:0] first_rdata;
    logic [31:0] second_rdata;
    logic [31:0] value;
    int first_response;
    int second_response;
    int response;
    watchdog_ns = 100000.0;

    // Reset values
    expect_register(REG_ID, ID_VALUE, "reset value");
    expect_register(REG_CTRL, CTRL_RESET, "reset value");
    expect_register(REG_STEP, STEP_RESET, "reset value");
    expect_register(REG_STATUS, 32'h0, "reset value");
    expect_register(REG_SYMBOLS, 32'h0, "reset value");
    for (int profile = 0; profile < PROFILES; profile++) begin
      expect_register(REG_PROFILE0 + 16'(4 * profile), profile_reset(profile), "reset value");
    end

    // Writable bits
    check_write_mask(REG_CTRL, 32'h0000_00F1, CTRL_RESET);
    check_write_mask(REG_STEP, 32'h0000_0F0F, STEP_RESET);
    for (int profile = 0; profile < PROFILES; profile++) begin
      check_write_mask(REG_PROFILE0 + 16'(4 * profile), 32'h0000_0F07, profile_reset(profile));
    end

    // Read-only registers answer OKAY and keep their value
    write_register(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    write_register(REG_SYMBOLS, 32'hFFFF_FFFF);
    expect_register(REG_SYMBOLS, 32'h0, "SYMBOLS after a write");
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0, "STATUS after a write");

    // ERROR, without effect, for unmapped addresses
    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h003C, 16'h0080, 16'h0084,
                 16'h00C0, 16'h00FC, 16'h0100, 16'h0104, 16'h0800, 16'h0FFC, 16'h2000,
                 16'h2004, 16'h4000, 16'h8000, 16'hF000, 16'hFFFC};
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index], SIZE_WORD);
      expect_error(1'b1, unmapped[index], SIZE_WORD);
    end

    // ERROR for other sizes and unaligned addresses
    for (int size = 0; size < 8; size++) begin
      if (size == int'(SIZE_WORD)) continue;
      expect_error(1'b0, REG_CTRL, 3'(size));
      expect_error(1'b1, REG_CTRL, 3'(size));
      expect_error(1'b1, kernel_address(3, 40), 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b0, REG_CTRL + 16'(offset), SIZE_WORD);
      expect_error(1'b1, REG_CTRL + 16'(offset), SIZE_WORD);
      expect_error(1'b1, REG_STEP + 16'(offset), SIZE_WORD);
      expect_error(1'b1, kernel_address(3, 40) + 16'(offset), SIZE_WORD);
    end
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after writes answered with ERROR");
    expect_register(REG_STEP, STEP_RESET, "STEP after writes answered with ERROR");
    for (int profile = 0; profile < PROFILES; profile++) begin
      expect_register(REG_PROFILE0 + 16'(4 * profile), profile_reset(profile),
                      "PROFILE after writes answered with ERROR");
    end

    // IDLE, BUSY and another slave's transfer have no effect and no wait state
    ahb.no_transfer(1'b1, HTRANS_IDLE, 1'b1, REG_CTRL, response);
    ahb.no_transfer(1'b1, HTRANS_BUSY, 1'b1, REG_CTRL, response);
    ahb.no_transfer(1'b0, HTRANS_NONSEQ, 1'b1, REG_CTRL, response);
    ahb.no_transfer(1'b0, HTRANS_NONSEQ, 1'b1, kernel_address(3, 40), response);
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after IDLE, BUSY and unselected transfers");

    // Kernel window: a word in every profile, absent slots, both ends
    for (int profile = 0; profile < PROFILES; profile++) begin
      write_kernel(profile, present_slot(profile), 32'h1357_0000 + 32'(profile * 977));
      write_kernel(profile, 4 * LINEAR_TAPS + profile % 4, 32'hFFFF_FFFF);
    end
    write_kernel(0, 0, 32'h0123_4567);
    write_kernel(15, 63, 32'h89AB_CDEF);
    for (int profile = 0; profile < PROFILES; profile++) begin
      expect_register(kernel_address(profile, present_slot(profile)), 32'h1357_0000 + 32'(profile * 977),
                      "kernel read after write");
      expect_register(kernel_address(profile, 4 * LINEAR_TAPS + profile % 4), 32'h0,
                      "absent kernel slot");
    end
    expect_register(kernel_address(0, 0), 32'h0123_4567, "first kernel word");
    expect_register(kernel_address(15, 63), 32'h89AB_CDEF, "last kernel word");
    write_kernel(3, 40, 32'h2468_ACE0);
    for (int size = 0; size < 8; size++) begin
      if (size != int'(SIZE_WORD)) expect_error(1'b1, kernel_address(3, 40), 3'(size));
    end
    expect_register(kernel_address(3, 40), 32'h2468_ACE0, "kernel after writes with ERROR");

    // Back-to-back transfers, the second address phase in the first data phase
    ahb.transfer_pair(1'b1, REG_CTRL, 32'h0000_0031, 1'b0, REG_CTRL, '0, first_rdata,
                      first_response, second_rdata, second_response);
    if (first_response != OKAY || second_response != OKAY
        || second_rdata !== 32'h0000_0031) begin
      fail($sformatf("write then read of CTRL back to back: %s, %s, %h",
                     response_name(first_response), response_name(second_response),
                     second_rdata));
    end
    ahb.transfer_pair(1'b0, 16'h0014, '0, 1'b0, REG_ID, '0, first_rdata, first_response,
                      second_rdata, second_response);
    if (first_response != ERROR || second_response != OKAY
        || second_rdata !== ID_VALUE) begin
      fail($sformatf("ERROR then read of ID back to back: %s, %s, %h",
                     response_name(first_response), response_name(second_response),
                     second_rdata));
    end
    ahb.transfer_pair(1'b1, kernel_address(9, 17), 32'hCAFE_F00D, 1'b0, kernel_address(9, 17),
                      '0, first_rdata, first_response, second_rdata, second_response);
    if (first_response != OKAY || second_response != OKAY
        || second_rdata !== 32'hCAFE_F00D) begin
      fail($sformatf("kernel write then read back to back: %s, %s, %h",
                     response_name(first_response), response_name(second_response),
                     second_rdata));
    end
    write_register(REG_CTRL, CTRL_RESET);
    note($sformatf("%0d transfers, %0d wait cycles in all", ahb.transfers, ahb.wait_cycles));
  endtask

  // Watchdog and verdict

  initial begin
    forever begin
      #(1000.0);
      if ($realtime - run_start > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %0t", test_name, $realtime));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int total;
    total = failures + ahb.violations;
    note($sformatf("%0d outputs checked, %0d lost to resets, %0d transfers, %0d AHB violations",
                   outputs_checked, outputs_lost, ahb.transfers, ahb.violations));
    finished = 1'b1;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in run %s", total, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  // Run selection

  initial begin
    int seed;
    string part;
    int tests;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("show=%d", show_limit));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    end
    foreach (seen_line[i]) seen_line[i] = 1'b0;
    foreach (match_line[i]) match_line[i] = 2'b00;
    foreach (accept_line[i]) accept_line[i] = 0;
    note($sformatf("run %s", test_name));

    // Run the tests of a list such as registers+rounding in turn, each from
    // a reset of both domains, so that each meets the state its case assumes
    power_up();
    part = "";
    tests = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index < test_name.len() && test_name[index] != "+") begin
        part = {part, test_name.substr(index, index)};
        continue;
      end
      if (part != test_name) begin
        if (tests > 0) begin
          restart();
        end
        note($sformatf("test %s", part));
      end
      run_start = $realtime;
      case (part)
        "workload": run_workload();
        "readback": run_readback();
        "adaptation": run_adaptation();
        "profile_switch": run_profile_switch();
        "resets": run_resets();
        "host_writes": run_host_writes();
        "drops": run_drops();
        "gaps": run_gaps();
        "registers": run_registers();
        "rounding": run_rounding();
        "kernel_map": run_kernel_map();
        "nonlinear_start": run_nonlinear_start();
        default: fail($sformatf("no run named %s", part));
      endcase
      tests++;
      part = "";
    end
    finish_run();
  end

endmodule
