--- a/tb/seille_eq_tb.sv
+++ b/tb/seille_eq_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [15:0] REG_SYMBOLS = 16'h0010;
   localparam logic [15:0] REG_PROFILE0 = 16'h0040;
   localparam logic [15:0] KERNEL_BASE = 16'h1000;
-  localparam logic [31:0] ID_VALUE = 32'h5E1E_0100 | LINEAR_TAPS;
+  localparam logic [31:0] ID_VALUE = 32'h5E1E_0200 | LINEAR_TAPS;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
   localparam logic [31:0] STEP_RESET = 32'h0000_0F0F;
   localparam logic [2:0] SIZE_WORD = 3'b010;
@@ -424,6 +424,50 @@
   longint first_output_edge = 0;
   longint last_output_edge = 0;
 
+  // STATUS.clip as the outputs set it
+  // A part on a rail (8191 or -8192) of a defined line that matched the model
+  // is taken as clamped, since no output of the case files rounds exactly
+  // onto a rail (the model's case_rails.py checks this). Lines that the bench
+  // builds carry their own clamp. A rail anywhere else may or may not be a
+  // clamp.
+  localparam logic [1:0] CLIP_NO = 2'd0;
+  localparam logic [1:0] CLIP_YES = 2'd1;
+  localparam logic [1:0] CLIP_MAYBE = 2'd2;
+
+  logic [1:0] clip_expected = CLIP_NO;
+  int clip_events = 0;
+  int clipped_outputs = 0;
+  bit clip_built [MAX_SYMBOLS];
+  logic [1:0] clip_made [MAX_SYMBOLS];
+
+  function automatic bit on_rail(input logic [55:0] value);
+    for (int lane = 0; lane < 4; lane++) begin
+      if (value[14 * lane +: 14] === 14'h1FFF || value[14 * lane +: 14] === 14'h2000) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic follow_clip(input int line, input logic [55:0] value, input bit checked);
+    logic [1:0] clamp;
+    if (clip_built[line]) begin
+      clamp = clip_made[line];
+    end else if (!on_rail(value)) begin
+      clamp = CLIP_NO;
+    end else if (checked) begin
+      clamp = CLIP_YES;
+    end else begin
+      clamp = CLIP_MAYBE;
+    end
+    if (clamp == CLIP_YES) begin
+      clip_expected = CLIP_YES;
+      clipped_outputs++;
+      clip_events++;
+    end else if (clamp == CLIP_MAYBE) begin
+      if (clip_expected == CLIP_NO) clip_expected = CLIP_MAYBE;
+      clip_events++;
+    end
+  endtask
+
   function automatic string output_text(input logic [55:0] value);
     return $sformatf("(%0d,%0d) (%0d,%0d)", $signed(value[55:42]), $signed(value[41:28]),
                      $signed(value[27:14]), $signed(value[13:0]));
@@ -466,6 +510,8 @@
     if (outputs_in_stream == 0) first_output_edge = cycle;
     last_output_edge = cycle;
     outputs_in_stream++;
+    follow_clip(entry.expect_line, value, defined && (entry.mode == CHECK_EXACT ? match_old
+                : entry.mode == CHECK_EITHER && (match_old || match_new)));
 
     // Compare, except where the delay line or the kernels are unknown
     if (!defined || entry.mode == CHECK_NONE) begin
@@ -595,6 +641,7 @@
       note($sformatf("core reset removed %0d symbols in flight", pending.size()));
     end
     pending.delete();
+    clip_expected = CLIP_NO;
     core_resetting = 1'b0;
 
     repeat (RESET_SETTLE) @(negedge core_clk);
@@ -645,6 +692,7 @@
     if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
       fail($sformatf("hreadyout %b, hresp %b after reset", hreadyout, hresp));
     end
+    clip_expected = CLIP_NO;
     core_ready = 1'b1;
     wait_bridge();
   endtask
@@ -662,6 +710,8 @@
     foreach (seen_line[i]) seen_line[i] = 1'b0;
     foreach (match_line[i]) match_line[i] = 2'b00;
     foreach (accept_line[i]) accept_line[i] = 0;
+    foreach (clip_built[i]) clip_built[i] = 1'b0;
+    clipped_outputs = 0;
   endtask
 
   // Register and kernel access
@@ -678,10 +728,17 @@
   task automatic write_register(input logic [15:0] address, input logic [31:0] data);
     logic [31:0] rdata;
     int response;
+    int events;
+    events = clip_events;
     access(1'b1, address, data, SIZE_WORD, rdata, response);
     if (response != OKAY) begin
       fail($sformatf("write 0x%04h: %s", address, response_name(response)));
     end
+
+    // A clip during a clearing write may come before or after the clear
+    if (address == REG_STATUS && data[2] && response == OKAY) begin
+      clip_expected = clip_events == events ? CLIP_NO : CLIP_MAYBE;
+    end
   endtask
 
   task automatic read_register(input logic [15:0] address, output logic [31:0] data);
@@ -835,8 +892,47 @@
     end
   endtask
 
+  // Judge STATUS.clip against the outputs seen before the read began. A
+  // clip during the read may or may not show, and a 1 stays until a clear.
+  task automatic judge_clip(input logic got, input logic [1:0] previous, input int events,
+                            input string what);
+    logic [1:0] want;
+    want = clip_events == events || previous == CLIP_YES ? previous : CLIP_MAYBE;
+    if (want == CLIP_NO && got !== 1'b0) begin
+      fail($sformatf("%s: STATUS.clip is %b with no clipped output since the last clear or reset",
+                     what, got));
+    end else if (want == CLIP_YES && got !== 1'b1) begin
+      fail($sformatf("%s: STATUS.clip is %b after a clipped output", what, got));
+    end else if (got === 1'b1) begin
+      clip_expected = CLIP_YES;
+    end else if (want == CLIP_MAYBE && clip_events == events) begin
+      clip_expected = CLIP_NO;
+    end
+  endtask
+
   task automatic expect_status(input bit drop, input bit adapting, input string what);
-    expect_register(REG_STATUS, {30'd0, adapting, drop}, what);
+    logic [31:0] data;
+    logic [1:0] previous;
+    int events;
+    previous = clip_expected;
+    events = clip_events;
+    read_register(REG_STATUS, data);
+    if (data[1:0] !== {adapting, drop} || data[31:3] !== '0) begin
+      fail($sformatf("%s: 0x%04h reads %h, expected %h with bit 2 from the outputs", what,
+                     REG_STATUS, data, {30'd0, adapting, drop}));
+    end
+    judge_clip(data[2], previous, events, what);
+  endtask
+
+  // Read STATUS.clip alone
+  task automatic expect_clip(input string what);
+    logic [31:0] data;
+    logic [1:0] previous;
+    int events;
+    previous = clip_expected;
+    events = clip_events;
+    read_register(REG_STATUS, data);
+    judge_clip(data[2], previous, events, what);
   endtask
 
   // Window of a write under traffic. Each output is the old or the new one:
@@ -2053,6 +2149,194 @@
     end
     write_register(REG_CTRL, CTRL_RESET);
     note($sformatf("%0d transfers, %0d wait cycles in all", ahb.transfers, ahb.wait_cycles));
+    run_clip();
+  endtask
+
+  // STATUS.clip from outputs that the bench builds
+
+  localparam int CLIP_FILL = 8;
+  localparam int CLIP_GAIN = 28672;
+  localparam int CLIP_BURST = 40;
+
+  // Output of one linear tap at a gain, with its clamp in bit 14
+  function automatic logic [14:0] tap_output(input int level, input int gain);
+    longint partial;
+    longint rounded;
+    partial = (longint'(level) * longint'(gain)) >>> 9;
+    rounded = (partial + 4) >>> 3;
+    if (rounded > 8191) return {1'b1, 14'h1FFF};
+    if (rounded < -8192) return {1'b1, 14'h2000};
+    return {1'b0, 14'(rounded)};
+  endfunction
+
+  // Write a line with one part of one stream at a level. Output s is fed
+  // from stream s alone, through slot 0 or 3 at the gain.
+  task automatic build_line(input int line, input int stream, input int part, input int level,
+                            input int gain);
+    logic [14:0] result;
+    logic [11:0] inputs [4];
+    logic [13:0] outputs [4];
+    result = tap_output(level, gain);
+    foreach (inputs[lane]) inputs[lane] = '0;
+    foreach (outputs[lane]) outputs[lane] = '0;
+    inputs[2 * stream + part] = 12'(level);
+    outputs[2 * stream + part] = result[13:0];
+    samples[line] = {inputs[0], inputs[1], inputs[2], inputs[3]};
+    expected[line] = {1'b1, 7'd0, outputs[0], outputs[1], outputs[2], outputs[3]};
+    clip_built[line] = 1'b1;
+    clip_made[line] = result[14] ? CLIP_YES : CLIP_NO;
+  endtask
+
+  task automatic build_zero(input int line);
+    samples[line] = '0;
+    expected[line] = {1'b1, 63'd0};
+    clip_built[line] = 1'b1;
+    clip_made[line] = CLIP_NO;
+  endtask
+
+  // Check that the bench agrees with the case before reading STATUS
+  task automatic expect_clip_as(input logic [1:0] want, input string what);
+    if (clip_expected != want) begin
+      fail($sformatf("%s: the bench expects STATUS.clip state %0d, the case %0d", what,
+                     clip_expected, want));
+    end
+    expect_clip(what);
+  endtask
+
+  // Send one line and read STATUS as soon as its output is seen
+  task automatic send_and_read(input int line, input string what);
+    int seen;
+    seen = outputs_checked;
+    fork
+      stream(line, 1, line, CHECK_EXACT, LINE_RATE);
+      begin
+        wait (outputs_checked > seen);
+        expect_clip_as(clip_made[line], what);
+      end
+    join
+    drain();
+  endtask
+
+  task automatic run_clip();
+    string what;
+    int line;
+    int gains [4];
+    int levels [4];
+    int seen;
+    logic [31:0] data;
+    gains = '{16390, 16392, 16384, 16386};
+    levels = '{2047, 2047, -2048, -2048};
+    note("clip: one linear tap per output on profile 0, frozen");
+
+    // Clear profile 0 and fill the delay line with zeros
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      write_kernel(0, slot, 32'h0);
+    end
+    write_register(REG_CTRL, CTRL_RESET);
+    for (line = 0; line < CLIP_FILL; line++) begin
+      build_zero(line);
+      expected[line][63] = 1'b0;
+    end
+    stream(0, CLIP_FILL, 0, CHECK_NONE, LINE_RATE);
+    drain();
+    expect_clip_as(CLIP_NO, "clip: after zero samples");
+
+    // Each rail of each part of each stream, just inside and just out
+    line = CLIP_FILL;
+    for (int stream_index = 0; stream_index < 2; stream_index++) begin
+      for (int part = 0; part < 2; part++) begin
+        for (int index = 0; index < 4; index++) begin
+          what = $sformatf("clip: stream %0d, %s part, level %0d at gain %0d", stream_index,
+                           part ? "Q" : "I", levels[index], gains[index]);
+          write_kernel(0, 3 * stream_index, 32'(gains[index]));
+          build_line(line, stream_index, part, levels[index], gains[index]);
+          send_and_read(line, what);
+          expect_clip_as(clip_made[line], {what, ", after the output"});
+          if (clip_made[line] == CLIP_YES) begin
+            write_register(REG_STATUS, 32'h0000_0004);
+            expect_clip_as(CLIP_NO, {what, ", after a clear"});
+          end
+          line++;
+        end
+      end
+    end
+
+    // Only a write of 1 to STATUS bit 2 clears
+    write_kernel(0, 0, 32'(CLIP_GAIN));
+    write_kernel(0, 3, 32'(CLIP_GAIN));
+    build_line(line, 1, 0, -2048, CLIP_GAIN);
+    send_and_read(line, "clip: before writes that must not clear");
+    line++;
+    write_register(REG_STATUS, 32'hFFFF_FFFB);
+    expect_clip_as(CLIP_YES, "clip: after writing 0 to STATUS bit 2");
+    write_register(REG_STATUS, 32'h0000_0000);
+    expect_clip_as(CLIP_YES, "clip: after writing 0 to STATUS");
+    write_register(REG_CTRL, 32'h0000_0005);
+    write_register(REG_STEP, 32'h0000_0F0F);
+    write_register(REG_PROFILE0 + 16'h000C, 32'h0000_0A07);
+    write_kernel(5, 3, 32'h0000_0004);
+    read_kernel(5, 3, data);
+    if (data !== 32'h0000_0004) begin
+      fail($sformatf("clip: kernel 5.3 reads %h after writing 00000004", data));
+    end
+    expect_register(REG_CTRL, CTRL_RESET, "clip: CTRL after writing bit 2");
+    expect_clip_as(CLIP_YES, "clip: after writing bit 2 of CTRL, STEP, PROFILE3 and kernel 5.3");
+    write_register(REG_PROFILE0 + 16'h000C, profile_reset(3));
+
+    // Clear while clipping goes on: the bit is set again
+    for (int index = 0; index < CLIP_BURST; index++) begin
+      build_line(line + index, index % 2, (index / 2) % 2, index % 3 ? 2047 : -2048, CLIP_GAIN);
+    end
+    fork
+      stream(line, CLIP_BURST, line, CHECK_EXACT, LINE_RATE);
+      begin
+        wait_for_symbols(8);
+        write_register(REG_STATUS, 32'h0000_0004);
+        seen = outputs_checked;
+        wait (outputs_checked >= seen + 2);
+        expect_clip_as(CLIP_YES, "clip: cleared while clipping goes on");
+      end
+    join
+    drain();
+    line += CLIP_BURST;
+
+    // Clear after clipping stopped: the held sums must not set it again
+    write_register(REG_STATUS, 32'h0000_0004);
+    expect_clip_as(CLIP_NO, "clip: cleared after clipping stopped");
+    repeat (100) @(negedge core_clk);
+    expect_clip_as(CLIP_NO, "clip: 100 cycles after the clear");
+
+    // Core reset in mid-clipping
+    for (int index = 0; index < 2; index++) begin
+      build_line(line + index, 1, 1, 2047, CLIP_GAIN);
+    end
+    stop_stream = 1'b0;
+    fork
+      stream(line, -1, line, CHECK_EXACT, LINE_RATE, 1);
+      begin
+        wait_for_symbols(12);
+        stop_stream = 1'b1;
+        core_reset(5.0, 1'b0, 1'b0);
+      end
+    join
+    line += 2;
+    note($sformatf("clip: core reset after %0d clipped outputs", clipped_outputs));
+    wait_bridge();
+    expect_status(1'b0, 1'b0, "clip: after a core reset in mid-clipping");
+    expect_clip_as(CLIP_NO, "clip: after a core reset in mid-clipping");
+    repeat (100) @(negedge core_clk);
+    expect_clip_as(CLIP_NO, "clip: 100 cycles after the core reset");
+
+    // Unclipped symbols after the reset leave it clear
+    for (int index = 0; index < 4; index++) begin
+      build_line(line + index, index % 2, 0, 256, CLIP_GAIN);
+    end
+    stream(line, 4, line, CHECK_EXACT, LINE_RATE);
+    drain();
+    line += 4;
+    expect_clip_as(CLIP_NO, "clip: unclipped symbols after the core reset");
+    expect_register(REG_ID, ID_VALUE, "clip: ID");
+    note($sformatf("clip: %0d lines, %0d clipped outputs", line, clipped_outputs));
   endtask
 
   // Watchdog and verdict
@@ -2131,6 +2415,8 @@
         "nonlinear_start": run_nonlinear_start();
         default: fail($sformatf("no run named %s", part));
       endcase
+      note($sformatf("%s: %0d clipped outputs", part, clipped_outputs));
+      expect_clip($sformatf("end of %s", part));
       tests++;
       part = "";
     end
