--- a/tb/seille_eq_ahb_master.sv
+++ b/tb/seille_eq_ahb_master.sv
@@ -24,6 +24,7 @@
   int violations = 0;
   int transfers = 0;
   int wait_cycles = 0;
+  realtime address_time = 0.0;
 
   // The master works on falling edges: it sees the bus of the cycle that the
   // next rising edge ends, and drives what that edge takes
@@ -145,7 +146,9 @@
       return;
     end
 
-    // Data phase from the next cycle on
+    // Note the edge that takes the address, then the data phase from the next cycle on
+    @(posedge hclk);
+    address_time = $realtime;
     @(negedge hclk);
     bus_idle();
     hwdata = write ? wdata : 32'hDEAD_BEEF;
--- a/tb/seille_eq_tb.sv
+++ b/tb/seille_eq_tb.sv
@@ -21,9 +21,11 @@
   localparam logic [15:0] REG_STEP = 16'h0008;
   localparam logic [15:0] REG_STATUS = 16'h000C;
   localparam logic [15:0] REG_SYMBOLS = 16'h0010;
+  localparam logic [15:0] REG_MSE0 = 16'h0014;
+  localparam logic [15:0] REG_MSE1 = 16'h0018;
   localparam logic [15:0] REG_PROFILE0 = 16'h0040;
   localparam logic [15:0] KERNEL_BASE = 16'h1000;
-  localparam logic [31:0] ID_VALUE = 32'h5E1E_0200 | LINEAR_TAPS;
+  localparam logic [31:0] ID_VALUE = 32'h5E1E_0300 | LINEAR_TAPS;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
   localparam logic [31:0] STEP_RESET = 32'h0000_0F0F;
   localparam logic [2:0] SIZE_WORD = 3'b010;
@@ -93,6 +95,26 @@
     cycle <= cycle + 1;
   end
 
+  // Keep the time of recent rising edges, numbered as cycle counts them
+  localparam int EDGE_HISTORY = 256;
+  realtime edge_time [EDGE_HISTORY];
+
+  always @(posedge core_clk) begin
+    edge_time[(cycle + 1) % EDGE_HISTORY] = $realtime;
+  end
+
+  // First rising edge after a moment, among the last EDGE_HISTORY, or -1
+  function automatic longint first_edge_after(input realtime moment);
+    longint found;
+    found = cycle;
+    if (found < 1 || edge_time[found % EDGE_HISTORY] <= moment) return -1;
+    while (found > 1 && edge_time[(found - 1) % EDGE_HISTORY] > moment) begin
+      found--;
+      if (found <= cycle - EDGE_HISTORY + 1) return -1;
+    end
+    return found;
+  endfunction
+
   // Design
 
   logic core_rst_n = 1'b0;
@@ -204,6 +226,18 @@
   logic [31:0] limits [SLOTS];
   string case_folder;
 
+  // Link-quality expectations from the model: the error energies of each
+  // expected line and of its alternate, and the model's averages where one
+  // model ran every line of the case
+  localparam string QUALITY_FOLDER = "build/revd/cases/";
+
+  logic [31:0] energy [MAX_SYMBOLS];
+  logic [31:0] alternate_energy [MAX_SYMBOLS];
+  logic [47:0] model_average [MAX_SYMBOLS];
+  bit energy_loaded = 1'b0;
+  bit alternate_energy_loaded = 1'b0;
+  bit model_average_loaded = 1'b0;
+
   function automatic bit file_exists(input string path);
     int handle;
     handle = $fopen(path, "r");
@@ -223,10 +257,26 @@
     end
   endtask
 
+  task automatic load_quality(input string name, input bit with_alternate);
+    string folder;
+    folder = {QUALITY_FOLDER, name, "/"};
+    energy_loaded = file_exists({folder, "energy.hex"});
+    alternate_energy_loaded = with_alternate && file_exists({folder, "alternate_energy.hex"});
+    model_average_loaded = !with_alternate && file_exists({folder, "average.hex"});
+    if (!energy_loaded || alternate_energy_loaded != with_alternate
+        || model_average_loaded == with_alternate) begin
+      fail($sformatf("missing link-quality expectations in %s", folder));
+    end
+    if (energy_loaded) $readmemh({folder, "energy.hex"}, energy);
+    if (alternate_energy_loaded) $readmemh({folder, "alternate_energy.hex"}, alternate_energy);
+    if (model_average_loaded) $readmemh({folder, "average.hex"}, model_average);
+  endtask
+
   task automatic load_case(input string name, input bit with_alternate,
-                           input bit with_readback, input string extra = "");
+                           input bit with_readback, input string extra = "",
+                           input string root = "tests/cases/");
     bit present;
-    case_folder = {"tests/cases/", name, "/"};
+    case_folder = {root, name, "/"};
     foreach (meta[i]) meta[i] = '0;
     load("meta.hex", present);
     if (present) $readmemh({case_folder, "meta.hex"}, meta);
@@ -251,6 +301,7 @@
     if (meta[0] !== FORMAT_TAG) begin
       fail($sformatf("%smeta.hex has format tag %h, not %h", case_folder, meta[0], FORMAT_TAG));
     end
+    load_quality(name, with_alternate);
     note($sformatf("case %s loaded", name));
   endtask
 
@@ -468,6 +519,127 @@
     end
   endtask
 
+  // MSE0 and MSE1 as the model's energies move them
+  // Each delivered output moves the averages by the energies of the line it
+  // matched. An output that matched no line of the case, or an undefined one,
+  // leaves them unknown until the next core reset.
+  localparam int SKIPPED_SYMBOLS = (LINEAR_TAPS > 4 ? LINEAR_TAPS : 4) - 1;
+  localparam int MSE0_LATENCY = 9;
+  localparam int MSE1_LATENCY = 11;
+  localparam int AVERAGE_MEMORY = 200;
+
+  typedef struct {
+    longint clock_edge;
+    int index;
+    logic [23:0] average;
+    bit known;
+  } average_update_t;
+
+  average_update_t average_updates [$];
+  logic [23:0] average_base [2];
+  bit average_base_known [2];
+  logic [23:0] average_now [2];
+  bit average_now_known [2];
+  int skip_left = 0;
+  bit in_step = 1'b0;
+  int step_line = 0;
+  int step_lines = 0;
+
+  // Step of (256 w - M) / 256, rounded away from zero
+  function automatic logic [23:0] approach(input logic [23:0] average, input logic [15:0] energy);
+    longint difference;
+    difference = (longint'(energy) <<< 8) - longint'(average);
+    if (difference > 0) return 24'(longint'(average) + (difference + 255) / 256);
+    return 24'(longint'(average) - (255 - difference) / 256);
+  endfunction
+
+  task automatic reset_averages(input bit case_start);
+    average_updates.delete();
+    for (int index = 0; index < 2; index++) begin
+      average_base[index] = '0;
+      average_base_known[index] = 1'b1;
+      average_now[index] = '0;
+      average_now_known[index] = 1'b1;
+    end
+    skip_left = SKIPPED_SYMBOLS;
+    in_step = case_start;
+    step_line = 0;
+  endtask
+
+  function automatic bit averages_known();
+    return average_now_known[0] && average_now_known[1];
+  endfunction
+
+  task automatic follow_quality(input int line, input bit from_expected, input bit from_alternate);
+    logic [31:0] energies;
+    average_update_t update;
+    bit known;
+    bit skipped;
+    known = 1'b1;
+    energies = '0;
+    if (from_expected && energy_loaded) begin
+      energies = energy[line];
+    end else if (from_alternate && alternate_energy_loaded) begin
+      energies = alternate_energy[line];
+    end else begin
+      known = 1'b0;
+    end
+
+    // Skip the first symbols after a core reset
+    skipped = skip_left > 0;
+    if (skipped) begin
+      skip_left--;
+    end else begin
+      for (int index = 0; index < 2; index++) begin
+        if (known && average_now_known[index]) begin
+          average_now[index] = approach(average_now[index], energies[16 * index +: 16]);
+        end else begin
+          average_now_known[index] = 1'b0;
+        end
+        update.clock_edge = cycle + (index == 0 ? MSE0_LATENCY : MSE1_LATENCY);
+        update.index = index;
+        update.average = average_now[index];
+        update.known = average_now_known[index];
+        average_updates.push_back(update);
+      end
+    end
+
+    // Compare with the model's own averages while the lines follow its order
+    if (in_step && line == step_line && (from_expected || skipped) && model_average_loaded) begin
+      if (!averages_known() || {average_now[1], average_now[0]} !== model_average[line]) begin
+        fail($sformatf("line %0d: the bench's averages %h %h differ from the model's %h %h", line,
+                       average_now[0], average_now[1], model_average[line][23:0],
+                       model_average[line][47:24]));
+        in_step = 1'b0;
+      end else begin
+        step_line++;
+        step_lines++;
+      end
+    end else begin
+      in_step = 1'b0;
+    end
+
+    // Forget updates that no read can meet any more
+    while (average_updates.size() > 0 && average_updates[0].clock_edge < cycle - AVERAGE_MEMORY) begin
+      update = average_updates.pop_front();
+      average_base[update.index] = update.average;
+      average_base_known[update.index] = update.known;
+    end
+  endtask
+
+  // Average of one output after every update up to an edge
+  task automatic average_at(input int index, input longint last_edge, output logic [23:0] average,
+                            output bit known);
+    average = average_base[index];
+    known = average_base_known[index];
+    foreach (average_updates[position]) begin
+      if (average_updates[position].index == index && average_updates[position].clock_edge <= last_edge) begin
+        average = average_updates[position].average;
+        known = average_updates[position].known;
+      end
+    end
+  endtask
+
   function automatic string output_text(input logic [55:0] value);
     return $sformatf("(%0d,%0d) (%0d,%0d)", $signed(value[55:42]), $signed(value[41:28]),
                      $signed(value[27:14]), $signed(value[13:0]));
@@ -512,6 +684,8 @@
     outputs_in_stream++;
     follow_clip(entry.expect_line, value, defined && (entry.mode == CHECK_EXACT ? match_old
                 : entry.mode == CHECK_EITHER && (match_old || match_new)));
+    follow_quality(entry.expect_line, defined && match_old && !clip_built[entry.expect_line],
+                   defined && match_new && !clip_built[entry.expect_line]);
 
     // Compare, except where the delay line or the kernels are unknown
     if (!defined || entry.mode == CHECK_NONE) begin
@@ -642,6 +816,7 @@
     end
     pending.delete();
     clip_expected = CLIP_NO;
+    reset_averages(1'b0);
     core_resetting = 1'b0;
 
     repeat (RESET_SETTLE) @(negedge core_clk);
@@ -681,6 +856,7 @@
   task automatic power_up();
     core_rst_n = 1'b0;
     hresetn = 1'b0;
+    reset_averages(1'b1);
     repeat (20) @(negedge core_clk);
     #(RESET_OFFSET);
     core_rst_n = 1'b1;
@@ -712,6 +888,10 @@
     foreach (accept_line[i]) accept_line[i] = 0;
     foreach (clip_built[i]) clip_built[i] = 1'b0;
     clipped_outputs = 0;
+    energy_loaded = 1'b0;
+    alternate_energy_loaded = 1'b0;
+    model_average_loaded = 1'b0;
+    step_lines = 0;
   endtask
 
   // Register and kernel access
@@ -935,6 +1115,130 @@
     judge_clip(data[2], previous, events, what);
   endtask
 
+  // MSE0 and MSE1 reads
+  // The read data leave the core on edge C + 4, where C is the first rising
+  // edge of core_clk after the request toggle, two hclk edges after the
+  // address phase. Every update up to C + 3 must show, and one on C + 4 may.
+  localparam int READ_LAST_UPDATE = 3;
+
+  int quality_reads = 0;
+  int reads_in_update [2] = '{0, 0};
+  int reads_new_value [2] = '{0, 0};
+  int reads_last_edge [2] = '{0, 0};
+  int reads_next_edge [2] = '{0, 0};
+
+  task automatic read_quality(input int index, input string what, output logic [15:0] value,
+                              output int response, input bit at_once = 1'b0,
+                              input bit error_allowed = 1'b0);
+    logic [31:0] data;
+    longint request_edge;
+    logic [23:0] averages [4];
+    logic [15:0] parts [4];
+    bit known [4];
+    access(1'b0, index == 0 ? REG_MSE0 : REG_MSE1, '0, SIZE_WORD, data, response, at_once);
+    value = data[15:0];
+    if (response != OKAY) begin
+      if (!(error_allowed && response == ERROR)) begin
+        fail($sformatf("%s: MSE%0d read answered %s", what, index, response_name(response)));
+      end
+      return;
+    end
+    quality_reads++;
+
+    // Averages after updates up to C + 2, C + 3, C + 4 and C + 5
+    request_edge = first_edge_after(ahb.address_time + 2.0 * HCLK_PERIOD);
+    if (request_edge < 0) begin
+      fail($sformatf("%s: no core_clk edge recorded after the MSE%0d request", what, index));
+      return;
+    end
+    for (int offset = 0; offset < 4; offset++) begin
+      average_at(index, request_edge + READ_LAST_UPDATE - 1 + offset, averages[offset],
+                 known[offset]);
+      parts[offset] = averages[offset][23:8];
+    end
+    if (!known[1] || !known[2]) begin
+      fail($sformatf("%s: MSE%0d read while the bench has no model value for it", what, index));
+      return;
+    end
+    if (data[31:16] !== 16'd0 || (value !== parts[1] && value !== parts[2])) begin
+      fail($sformatf("%s: MSE%0d reads %h, expected %0d%s", what, index, data, parts[1],
+                     parts[2] != parts[1] ? $sformatf(" or %0d", parts[2]) : ""));
+    end
+    if (verbose) begin
+      note($sformatf("%s: MSE%0d reads %0d, request edge %0d", what, index, value, request_edge));
+    end
+
+    // Count reads whose outcome rests on the update edges
+    if (parts[0] != parts[1] && parts[0] != parts[2]) reads_last_edge[index]++;
+    if (parts[3] != parts[1] && parts[3] != parts[2]) reads_next_edge[index]++;
+    if (parts[2] != parts[1]) begin
+      reads_in_update[index]++;
+      if (value === parts[2]) reads_new_value[index]++;
+    end
+  endtask
+
+  task automatic expect_quality(input string what);
+    logic [15:0] value;
+    int response;
+    read_quality(0, what, value, response);
+    read_quality(1, what, value, response);
+  endtask
+
+  task automatic expect_quality_value(input int index, input logic [15:0] want,
+                                      input string what);
+    logic [15:0] value;
+    int response;
+    read_quality(index, what, value, response);
+    if (response == OKAY && value !== want) begin
+      fail($sformatf("%s: MSE%0d reads %0d, expected %0d", what, index, value, want));
+    end
+  endtask
+
+  // Read MSE0 from the first hclk cycle after a reset ends: ERROR until both
+  // bridge halves are out of reset, then OKAY with the model's value
+  task automatic first_quality_read(input string what, output logic [15:0] value);
+    int response;
+    int errors;
+    errors = 0;
+    read_quality(0, what, value, response, 1'b1, 1'b1);
+    if (response == OKAY) begin
+      fail($sformatf("%s: the MSE0 read in the first hclk cycle after the reset answered OKAY",
+                     what));
+    end
+    while (response == ERROR && errors < 40) begin
+      errors++;
+      read_quality(0, what, value, response, 1'b0, 1'b1);
+    end
+    if (response != OKAY) begin
+      fail($sformatf("%s: MSE0 reads answered %s after %0d ERROR responses", what,
+                     response_name(response), errors));
+    end
+    note($sformatf("%s: %0d ERROR responses, then MSE0 reads %0d", what, errors, value));
+  endtask
+
+  // Read MSE0 and MSE1 in turn while a stream runs
+  task automatic stream_with_reads(input int first_sample, input int count, input int first_expect,
+                                   input logic [1:0] mode, input int pattern, input string what);
+    logic [15:0] value;
+    int response;
+    int reads;
+    bit done;
+    reads = 0;
+    done = 1'b0;
+    fork
+      begin
+        stream(first_sample, count, first_expect, mode, pattern);
+        done = 1'b1;
+      end
+      while (!done) begin
+        repeat (random_below(3)) @(negedge hclk);
+        read_quality(reads % 2, what, value, response);
+        reads++;
+      end
+    join
+    note($sformatf("%s: %0d MSE reads under traffic", what, reads));
+  endtask
+
   // Window of a write under traffic. Each output is the old or the new one:
   // old while the filter read before the write started, new once it ended,
   // and never old again after a new one.
@@ -1151,6 +1455,7 @@
     join
     drain();
     note($sformatf("frozen stream: %0d symbols", sent_in_stream));
+    expect_quality("frozen stream");
 
     // Reset while idle, so that the number of periods does not matter
     core_reset(5.0, 1'b0, 1'b0);
@@ -1161,6 +1466,7 @@
     write_register(REG_CTRL, {24'd0, 4'(zero_profile), 4'd1});
     stream(zero_line, zero_count, 2 * period, CHECK_EXACT, LINE_RATE);
     drain();
+    expect_quality("profile without nonlinear kernels");
 
     // Reads of the adapting profile: one of the values it had while the read was served
     adapting_line = period + zero_count;
@@ -1237,6 +1543,7 @@
       fail("adaptation: the error power did not fall by 3 dB");
     end
     expect_status(1'b0, 1'b1, "while adapting");
+    expect_quality("adaptation, converged");
     check_profiles(meta[9], 1'b1, "kernels after converging");
 
     // Freeze while idle: outputs follow the model, kernels stay
@@ -1245,6 +1552,7 @@
     stream(line, frozen, line, CHECK_EXACT, LINE_RATE);
     drain();
     expect_status(1'b0, 1'b0, "frozen");
+    expect_quality("adaptation, frozen");
     check_profiles(meta[9], 1'b1, "kernels after the frozen stream");
 
     // Freeze written under traffic: the kernels stop changing
@@ -1321,6 +1629,7 @@
       stream(line, count, line, CHECK_EXACT, LINE_RATE);
       drain();
       line += count;
+      expect_quality($sformatf("rounding, profile %0d", profile));
     end
     note($sformatf("rounding: %0d profiles of %0d symbols", PROFILES, count));
     expect_status(1'b0, 1'b0, "after the rounding sweep");
@@ -1376,6 +1685,7 @@
       check_window($sformatf("switch %0d", index), first_line, first_line + spacing,
                    starts[index], dones[index]);
     end
+    expect_quality("after the profile switches");
 
     // Switch while adapting: the new profile is held off
     write_register(REG_CTRL, {24'd0, 4'(first_profile), 4'd0});
@@ -1392,6 +1702,7 @@
     drain();
     check_window("switch while adapting", line + adapting_before - 2,
                  line + adapting_before + adapting_after, starts[0], dones[0]);
+    expect_quality("after the switch while adapting");
     check_profiles(meta[11], 1'b1, "new profile within its hold-off");
 
     // The old profile is no longer updated
@@ -1522,6 +1833,7 @@
     // A replayed clear would have cleared the drop
     expect_status(1'b1, 1'b1, $sformatf("%s, no replayed write", what));
     expect_core_registers(ctrl, step, 1'b0, what);
+    expect_quality(what);
   endtask
 
   task automatic run_resets();
@@ -1598,6 +1910,8 @@
       end
     join
     core_reset_with_access(30.0, 1'b0, "core reset with the input idle");
+    expect_quality_value(0, 16'd0, "MSE0 after a core reset with the input idle");
+    expect_quality_value(1, 16'd0, "MSE1 after a core reset with the input idle");
     expect_core_registers(CTRL_RESET, STEP_RESET, 1'b1, "after a core reset with the input idle");
     expect_status(1'b0, 1'b0, "after a core reset with the input idle");
     expect_symbols("after a core reset with the input idle");
@@ -1688,6 +2002,7 @@
       end
       write_index += writes;
       line += count;
+      expect_quality($sformatf("host writes, part %0d", part + 1));
     end
     check_profiles(meta[9], 1'b1, "kernels after the host writes");
     expect_status(1'b0, 1'b1, "host writes while adapting");
@@ -1707,7 +2022,7 @@
 
     // Drops of every spacing, in_valid held high among them
     drops = 0;
-    stream(0, lengths[0], 0, CHECK_EXACT, DROPS);
+    stream_with_reads(0, lengths[0], 0, CHECK_EXACT, DROPS, "drops");
     drain();
     note($sformatf("%0d samples dropped by spacing", drops));
     if (drops == 0) fail("drops: no sample was dropped");
@@ -1758,7 +2073,7 @@
     preload_profiles(meta[3]);
     write_register(REG_STEP, meta[2]);
     write_register(REG_CTRL, 32'h0000_0000);
-    stream(0, count, 0, CHECK_EXACT, GAPS);
+    stream_with_reads(0, count, 0, CHECK_EXACT, GAPS, "gaps");
     drain();
     note($sformatf("gaps: %0d symbols over %0d cycles", count,
                    stream_last_accept - stream_first_accept));
@@ -1860,6 +2175,7 @@
       expect_line += count;
     end
     note($sformatf("kernel map: %0d profiles frozen on the idle-written kernels", PROFILES));
+    expect_quality("kernel map, first set");
 
     // Write and read the other profiles under line-rate traffic
     for (int index = 0; index < 2; index++) begin
@@ -1997,6 +2313,7 @@
                      meta[4 + pass]));
       stream(0, count, pass * count, CHECK_EXACT, LINE_RATE);
       drain();
+      expect_quality($sformatf("nonlinear start, pass %0d", pass + 1));
       levels[pass] = grid_error_power((pass + 1) * count - window, window, meta[7], meta[8]);
     end
     check_profiles(meta[10], 1'b1, "kernels after the nonlinear pass");
@@ -2031,7 +2348,7 @@
   endfunction
 
   task automatic run_registers();
-    logic [15:0] unmapped [19];
+    logic [15:0] unmapped [17];
     logic [31:0] first_rdata;
     logic [31:0] second_rdata;
     logic [31:0] value;
@@ -2046,6 +2363,8 @@
     expect_register(REG_STEP, STEP_RESET, "reset value");
     expect_register(REG_STATUS, 32'h0, "reset value");
     expect_register(REG_SYMBOLS, 32'h0, "reset value");
+    expect_quality_value(0, 16'd0, "reset value");
+    expect_quality_value(1, 16'd0, "reset value");
     for (int profile = 0; profile < PROFILES; profile++) begin
       expect_register(REG_PROFILE0 + 16'(4 * profile), profile_reset(profile), "reset value");
     end
@@ -2064,11 +2383,15 @@
     expect_register(REG_SYMBOLS, 32'h0, "SYMBOLS after a write");
     write_register(REG_STATUS, 32'hFFFF_FFFF);
     expect_register(REG_STATUS, 32'h0, "STATUS after a write");
+    write_register(REG_MSE0, 32'hFFFF_FFFF);
+    write_register(REG_MSE1, 32'hFFFF_FFFF);
+    expect_quality_value(0, 16'd0, "MSE0 after a write");
+    expect_quality_value(1, 16'd0, "MSE1 after a write");
 
     // ERROR, without effect, for unmapped addresses
-    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h003C, 16'h0080, 16'h0084,
-                 16'h00C0, 16'h00FC, 16'h0100, 16'h0104, 16'h0800, 16'h0FFC, 16'h2000,
-                 16'h2004, 16'h4000, 16'h8000, 16'hF000, 16'hFFFC};
+    unmapped = '{16'h001C, 16'h0020, 16'h003C, 16'h0080, 16'h0084, 16'h00C0, 16'h00FC,
+                 16'h0100, 16'h0104, 16'h0800, 16'h0FFC, 16'h2000, 16'h2004, 16'h4000,
+                 16'h8000, 16'hF000, 16'hFFFC};
     foreach (unmapped[index]) begin
       expect_error(1'b0, unmapped[index], SIZE_WORD);
       expect_error(1'b1, unmapped[index], SIZE_WORD);
@@ -2131,7 +2454,7 @@
                      response_name(first_response), response_name(second_response),
                      second_rdata));
     end
-    ahb.transfer_pair(1'b0, 16'h0014, '0, 1'b0, REG_ID, '0, first_rdata, first_response,
+    ahb.transfer_pair(1'b0, 16'h001C, '0, 1'b0, REG_ID, '0, first_rdata, first_response,
                       second_rdata, second_response);
     if (first_response != ERROR || second_response != OKAY
         || second_rdata !== ID_VALUE) begin
@@ -2339,6 +2662,454 @@
     note($sformatf("clip: %0d lines, %0d clipped outputs", line, clipped_outputs));
   endtask
 
+  // Link-quality measure
+
+  // Pulse hresetn under traffic or idle, and read MSE0 from the first hclk
+  // cycle after it
+  task automatic fabric_reset_with_read(input string what, output logic [15:0] value);
+    fabric_reset(3.0 * HCLK_PERIOD, 1'b1);
+    first_quality_read(what, value);
+  endtask
+
+  task automatic run_link_quality();
+    int constant;
+    int descent;
+    int per_shift;
+    int reset_count;
+    int reset_before;
+    int constant_profile;
+    int line;
+    logic [15:0] value;
+    load_case("link_quality", 1'b0, 1'b0, "", QUALITY_FOLDER);
+    constant = meta[1];
+    descent = meta[2];
+    per_shift = meta[3];
+    reset_count = meta[4];
+    reset_before = meta[5];
+    constant_profile = meta[6];
+    watchdog_ns = 400000.0;
+    foreach (reads_in_update[index]) begin
+      reads_in_update[index] = 0;
+      reads_new_value[index] = 0;
+      reads_last_edge[index] = 0;
+      reads_next_edge[index] = 0;
+    end
+    preload_profiles(meta[12]);
+    expect_quality_value(0, 16'd0, "link quality: MSE0 before the first symbol");
+    expect_quality_value(1, 16'd0, "link quality: MSE1 before the first symbol");
+
+    // Constant errors from zero at line rate, reached exactly
+    write_register(REG_PROFILE0 + 16'(4 * constant_profile), meta[7]);
+    write_register(REG_CTRL, {24'd0, 4'(constant_profile), 4'd1});
+    note($sformatf("link quality: %0d symbols of constant energies %0d and %0d", constant, meta[8],
+                   meta[9]));
+    stream_with_reads(0, constant, 0, CHECK_EXACT, LINE_RATE, "link quality, constant errors");
+    drain();
+    expect_quality_value(0, 16'(meta[8]), "link quality: constant error of output 0");
+    expect_quality_value(1, 16'(meta[9]), "link quality: constant error of output 1");
+
+    // Writes are ignored, and a fabric reset alone leaves both
+    write_register(REG_MSE0, 32'h0000_0000);
+    write_register(REG_MSE1, 32'hFFFF_FFFF);
+    expect_quality_value(0, 16'(meta[8]), "link quality: MSE0 after writes");
+    expect_quality_value(1, 16'(meta[9]), "link quality: MSE1 after writes");
+    fabric_reset_with_read("link quality: idle fabric reset", value);
+    if (value !== 16'(meta[8])) begin
+      fail($sformatf("link quality: MSE0 reads %0d after an idle fabric reset, not %0d", value,
+                     meta[8]));
+    end
+    expect_quality_value(1, 16'(meta[9]), "link quality: MSE1 after an idle fabric reset");
+
+    // Down to an exact decision and up to saturated parts, with gaps and a
+    // fabric reset under traffic
+    line = constant;
+    note($sformatf("link quality: %0d symbols of constant energies %0d and %0d, with gaps", descent,
+                   meta[10], meta[11]));
+    fork
+      stream(line, descent, line, CHECK_EXACT, GAPS);
+      begin
+        int response;
+        int reads;
+        reads = 0;
+        while (sent_in_stream < descent) begin
+          if (reads == 40) begin
+            fabric_reset_with_read("link quality: fabric reset under traffic", value);
+          end
+          repeat (random_below(3)) @(negedge hclk);
+          read_quality(reads % 2, "link quality, descent", value, response);
+          reads++;
+        end
+      end
+    join
+    drain();
+    line += descent;
+    expect_quality_value(0, 16'(meta[10]), "link quality: exact decisions of output 0");
+    expect_quality_value(1, 16'(meta[11]), "link quality: saturated errors of output 1");
+
+    // Every shift on its own profile, profile changes between symbols
+    for (int profile = 0; profile < PROFILES; profile++) begin
+      write_register(REG_PROFILE0 + 16'(4 * profile), meta[15 + profile]);
+      write_register(REG_CTRL, {24'd0, 4'(profile), 4'd1});
+      stream_with_reads(line, per_shift, line, CHECK_EXACT, LINE_RATE,
+                        $sformatf("link quality, shift %0d", meta[15 + profile] >> 8));
+      drain();
+      line += per_shift;
+      expect_quality($sformatf("link quality: shift %0d, constellation code %0d",
+                               meta[15 + profile] >> 8, meta[15 + profile] & 7));
+    end
+
+    // Core reset in mid-traffic: ERROR in the first cycle after it, then 0
+    // until the first symbol that counts
+    write_register(REG_PROFILE0, meta[13]);
+    write_register(REG_CTRL, CTRL_RESET);
+    hold_line = reset_before;
+    fork
+      stream(line, reset_count, line, CHECK_EXACT, LINE_RATE);
+      begin
+        while (sent_in_stream < reset_before) @(negedge core_clk);
+        fork
+          core_reset(5.0, 1'b1, 1'b0);
+          begin
+            wait (core_rst_n === 1'b0);
+            wait (core_rst_n === 1'b1);
+            first_quality_read("link quality: core reset in mid-traffic", value);
+          end
+        join
+        if (value !== 16'd0) begin
+          fail($sformatf("link quality: the first MSE0 read after a core reset gives %0d", value));
+        end
+        expect_quality_value(1, 16'd0, "link quality: MSE1 after a core reset");
+        hold_line = reset_before + SKIPPED_SYMBOLS;
+        while (sent_in_stream < reset_before + SKIPPED_SYMBOLS || pending.size() > 0) begin
+          @(negedge core_clk);
+        end
+        repeat (20) @(negedge core_clk);
+        expect_quality_value(0, 16'd0, "link quality: MSE0 after the skipped symbols");
+        expect_quality_value(1, 16'd0, "link quality: MSE1 after the skipped symbols");
+        hold_line = -1;
+      end
+    join
+    drain();
+    line += reset_count;
+    expect_quality("link quality: after the core reset");
+    if (line != int'(meta[14])) begin
+      fail($sformatf("link quality: %0d lines run, the case has %0d", line, meta[14]));
+    end
+
+    // Check that reads met updates on both sides of the edge that takes the data
+    for (int index = 0; index < 2; index++) begin
+      note($sformatf("link quality: MSE%0d reads with an update on their last edge %0d, one edge later %0d, on the edge that takes the data %0d (%0d of them new)",
+                     index, reads_last_edge[index], reads_next_edge[index], reads_in_update[index],
+                     reads_new_value[index]));
+      if (reads_last_edge[index] == 0 || reads_next_edge[index] == 0 || reads_in_update[index] == 0) begin
+        fail($sformatf("link quality: no MSE%0d read met an update on each edge around the read",
+                       index));
+      end
+    end
+  endtask
+
+  // Averages read after every symbol from a reset
+  // Each symbol goes alone, and both registers are read once its updates
+  // have landed, so every read has one right value. A wrong reset value of
+  // an average shows in its integer part at only a few symbol counts, so no
+  // count is left unread, over the average's memory of 256 symbols and until
+  // MSE0 has held its constant energy for a few symbols.
+  localparam int MEMORY_SYMBOLS = 256;
+  localparam int READS_AFTER_SETTLING = 8;
+
+  task automatic read_every_symbol(input string from);
+    logic [23:0] average [2];
+    logic [15:0] value;
+    logic [31:0] constant_energy;
+    int response;
+    int line;
+    int counted;
+    int settled;
+    string what;
+    constant_energy = {meta[9][15:0], meta[8][15:0]};
+    average = '{24'd0, 24'd0};
+    line = 0;
+    counted = 0;
+    settled = 0;
+    expect_quality_value(0, 16'd0, $sformatf("mse reset %s, no symbol", from));
+    expect_quality_value(1, 16'd0, $sformatf("mse reset %s, no symbol", from));
+    while (counted < MEMORY_SYMBOLS || settled < READS_AFTER_SETTLING) begin
+      if (line >= int'(meta[1])) begin
+        fail($sformatf("mse reset %s: the case has only %0d lines of constant errors", from, meta[1]));
+        return;
+      end
+
+      // Send one symbol and wait for both updates
+      stream(line, 1, line, CHECK_EXACT, LINE_RATE);
+      drain();
+      repeat (MSE1_LATENCY) @(negedge core_clk);
+      line++;
+
+      // Step the averages from 0 by the specification's rule
+      if (line > SKIPPED_SYMBOLS) begin
+        if (energy[line - 1] !== constant_energy) begin
+          fail($sformatf("mse reset %s: line %0d has energies %h, not the constant %h", from, line - 1,
+                         energy[line - 1], constant_energy));
+        end
+        for (int index = 0; index < 2; index++) begin
+          average[index] = approach(average[index], constant_energy[16 * index +: 16]);
+        end
+        counted++;
+      end
+
+      // Read both registers
+      what = $sformatf("mse reset %s, symbol %0d", from, line);
+      for (int index = 0; index < 2; index++) begin
+        read_quality(index, what, value, response);
+        if (response == OKAY && value !== average[index][23:8]) begin
+          fail($sformatf("%s: MSE%0d reads %0d, the averaging from 0 gives %0d", what, index, value,
+                         average[index][23:8]));
+        end
+      end
+      if (average[0] == {constant_energy[15:0], 8'd0}) settled++;
+    end
+    note($sformatf("mse reset %s: %0d symbols, each followed by reads of MSE0 and MSE1, ending at %0d and %0d",
+                   from, line, average[0][23:8], average[1][23:8]));
+  endtask
+
+  task automatic run_mse_reset();
+    int constant_profile;
+    load_case("link_quality", 1'b0, 1'b0, "", QUALITY_FOLDER);
+    constant_profile = meta[6];
+    preload_profiles(32'd1 << constant_profile);
+    note($sformatf("mse reset: constant energies %0d and %0d on profile %0d", meta[8], meta[9],
+                   constant_profile));
+
+    // From power-up
+    write_register(REG_PROFILE0 + 16'(4 * constant_profile), meta[7]);
+    write_register(REG_CTRL, {24'd0, 4'(constant_profile), 4'd1});
+    read_every_symbol("from power-up");
+
+    // From a core reset with both averages away from 0
+    // The reset restores CTRL and the profile table, so both are written again.
+    core_reset(5.0, 1'b0, 1'b0);
+    wait_bridge();
+    write_register(REG_PROFILE0 + 16'(4 * constant_profile), meta[7]);
+    write_register(REG_CTRL, {24'd0, 4'(constant_profile), 4'd1});
+    read_every_symbol("after a core reset");
+  endtask
+
+  // STATUS.clip after a core reset, cleared when SYMBOLS reads the count
+  // Each output takes tap 0 of its own stream at 0.25 and tap T - 1 at 1.75,
+  // so it reads x[n] + 7 x[n - T + 1]. Full-scale samples before the reset
+  // clamp every output that still rests on them, and samples within 1000 of 0
+  // after it clamp none. The rounds start their SYMBOLS polls one core cycle
+  // apart against the stream, so that some of them clear at the count itself.
+  localparam int CLIP_CLEAR_SYMBOLS = (LINEAR_TAPS > 4 ? LINEAR_TAPS : 4) + 4;
+  localparam int CLIP_RESET_ROUNDS = 20;
+  localparam int CLIP_RESET_STEP = 1;
+  localparam int CLIP_RESET_BEFORE = 20;
+  localparam int CLIP_RESET_AFTER = 64;
+  localparam int CLIP_RESET_LEVEL = 1000;
+  localparam int CLIP_NEAR_GAIN = 4096;
+  localparam int CLIP_FAR_GAIN = 28672;
+  localparam int CLIP_RESET_POLLS = 40;
+
+  int clip_reset_exact = 0;
+  int clip_reset_margin = 0;
+
+  // Output of the two taps for one part, with its clamp in bit 14
+  function automatic logic [14:0] two_tap_output(input logic [11:0] near, input logic [11:0] far);
+    longint partial;
+    longint rounded;
+    partial = ((longint'($signed(near)) * CLIP_NEAR_GAIN) >>> 9)
+              + ((longint'($signed(far)) * CLIP_FAR_GAIN) >>> 9);
+    rounded = (partial + 4) >>> 3;
+    if (rounded > 8191) return {1'b1, 14'h1FFF};
+    if (rounded < -8192) return {1'b1, 14'h2000};
+    return {1'b0, 14'(rounded)};
+  endfunction
+
+  // Expected line from the samples of the line and of the line T - 1 earlier,
+  // or an undefined line that may set STATUS.clip
+  task automatic build_two_tap(input int line, input bit defined);
+    logic [14:0] result;
+    logic [13:0] outputs [4];
+    bit clamped;
+    clip_built[line] = 1'b1;
+    if (!defined) begin
+      expected[line] = {1'b0, 63'd0};
+      clip_made[line] = CLIP_MAYBE;
+      return;
+    end
+    clamped = 1'b0;
+    for (int lane = 0; lane < 4; lane++) begin
+      result = two_tap_output(samples[line][47 - 12 * lane -: 12],
+                              samples[line - LINEAR_TAPS + 1][47 - 12 * lane -: 12]);
+      outputs[lane] = result[13:0];
+      clamped |= result[14];
+    end
+    expected[line] = {1'b1, 7'd0, outputs[0], outputs[1], outputs[2], outputs[3]};
+    clip_made[line] = clamped ? CLIP_YES : CLIP_NO;
+  endtask
+
+  // Read STATUS, whose clip bit must be 0 after the host's clear
+  task automatic expect_clip_cleared(input string what, input int symbols);
+    logic [31:0] data;
+    read_register(REG_STATUS, data);
+    if (data[2] !== 1'b0) begin
+      fail($sformatf("%s: STATUS.clip reads %b after the clear at SYMBOLS %0d", what, data[2],
+                     symbols));
+      clip_expected = CLIP_YES;
+    end
+  endtask
+
+  task automatic clip_reset_round(input int round, input int line);
+    string what;
+    int first_after;
+    int last_before;
+    int polls;
+    int response;
+    int missing;
+    int reads;
+    int margin;
+    int events;
+    logic [31:0] symbols;
+    logic [31:0] rdata;
+    longint clear_edge;
+    longint last_edge;
+    what = $sformatf("clip reset, round %0d", round);
+
+    // Full-scale samples, then small ones from the reset on
+    for (int k = 0; k < CLIP_RESET_BEFORE; k++) begin
+      samples[line + k] = '0;
+      for (int lane = 0; lane < 4; lane++) begin
+        samples[line + k][47 - 12 * lane -: 12] = (k + lane) % 2 ? 12'h7FF : 12'h800;
+      end
+      build_two_tap(line + k, 1'b1);
+    end
+    first_after = line + CLIP_RESET_BEFORE;
+    for (int k = 0; k < CLIP_RESET_AFTER; k++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        samples[first_after + k][47 - 12 * lane -: 12] =
+          12'(random_below(2 * CLIP_RESET_LEVEL + 1) - CLIP_RESET_LEVEL);
+      end
+      build_two_tap(first_after + k, k >= SKIPPED_SYMBOLS);
+    end
+    last_before = first_after + SKIPPED_SYMBOLS - 1;
+
+    hold_line = CLIP_RESET_BEFORE;
+    fork
+      stream(line, CLIP_RESET_BEFORE + CLIP_RESET_AFTER, line, CHECK_EXACT, LINE_RATE);
+      begin
+        wait_for_symbols(10);
+        expect_clip_as(CLIP_YES, {what, ": saturated outputs"});
+
+        // Reset the core in mid-traffic, with the stream held until the bridge is back
+        while (sent_in_stream < CLIP_RESET_BEFORE) @(negedge core_clk);
+        core_reset(5.0, 1'b0, 1'b0);
+        wait_bridge();
+        expect_clip_as(CLIP_NO, {what, ": after the core reset"});
+        hold_line = -1;
+        repeat (CLIP_RESET_STEP * round) @(negedge core_clk);
+
+        // Poll SYMBOLS until it reads the count
+        symbols = 0;
+        polls = 0;
+        while (symbols < CLIP_CLEAR_SYMBOLS && polls < CLIP_RESET_POLLS) begin
+          access(1'b0, REG_SYMBOLS, '0, SIZE_WORD, symbols, response, 1'b1);
+          polls++;
+          if (response != OKAY || $isunknown(symbols)) begin
+            fail($sformatf("%s: SYMBOLS read answered %s with %h", what, response_name(response),
+                           symbols));
+            break;
+          end
+        end
+        if (symbols < CLIP_CLEAR_SYMBOLS) begin
+          fail($sformatf("%s: SYMBOLS still reads %0d after %0d reads", what, symbols, polls));
+        end
+
+        // Check that every output resting on samples from before the reset has come out
+        missing = 0;
+        for (int index = first_after; index <= last_before; index++) begin
+          if (!seen_line[index]) missing++;
+        end
+        if (missing > 0) begin
+          fail($sformatf("%s: SYMBOLS reads %0d with %0d of the %0d outputs that rest on samples from before the reset still to come",
+                         what, symbols, missing, SKIPPED_SYMBOLS));
+        end
+
+        // Clear STATUS.clip in the next hclk cycle
+        events = clip_events;
+        access(1'b1, REG_STATUS, 32'h0000_0004, SIZE_WORD, rdata, response, 1'b1);
+        clear_edge = first_edge_after(ahb.address_time + 2.0 * HCLK_PERIOD);
+        if (response != OKAY) begin
+          fail($sformatf("%s: the clear of STATUS.clip answered %s", what, response_name(response)));
+        end
+        clip_expected = clip_events == events ? CLIP_NO : CLIP_MAYBE;
+        if (seen_line[last_before] && !on_rail(got_line[last_before])) begin
+          fail($sformatf("%s: line %0d, the last output that rests on samples from before the reset, gave %s, unsaturated",
+                         what, last_before, output_text(got_line[last_before])));
+        end
+        last_edge = accept_line[last_before] + latency;
+        margin = int'(clear_edge - last_edge);
+        if (symbols == CLIP_CLEAR_SYMBOLS) begin
+          if (clip_reset_exact == 0 || margin < clip_reset_margin) clip_reset_margin = margin;
+          clip_reset_exact++;
+        end
+        note($sformatf("%s: %0d SYMBOLS reads, cleared at SYMBOLS %0d, request edge %0d edges after out_valid of line %0d",
+                       what, polls, symbols, margin, last_before));
+
+        // Read STATUS while the small samples go on
+        reads = 0;
+        while (sent_in_stream < CLIP_RESET_BEFORE + CLIP_RESET_AFTER) begin
+          expect_clip_cleared($sformatf("%s, under traffic", what), symbols);
+          reads++;
+        end
+        if (reads < 2) begin
+          fail($sformatf("%s: %0d STATUS reads under traffic after the clear", what, reads));
+        end
+      end
+    join
+    drain();
+    expect_clip_cleared($sformatf("%s, after the traffic", what), symbols);
+  endtask
+
+  task automatic run_clip_reset();
+    int line;
+    watchdog_ns = 100000.0;
+    note($sformatf("clip reset: %0d rounds, STATUS.clip cleared when SYMBOLS reads %0d",
+                   CLIP_RESET_ROUNDS, CLIP_CLEAR_SYMBOLS));
+
+    // Clear profile 0 and fill the delay line with zeros
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      write_kernel(0, slot, 32'h0);
+    end
+    write_register(REG_CTRL, CTRL_RESET);
+    for (line = 0; line < CLIP_FILL; line++) begin
+      build_zero(line);
+      expected[line][63] = 1'b0;
+      if (line < SKIPPED_SYMBOLS) clip_made[line] = CLIP_MAYBE;
+    end
+    stream(0, CLIP_FILL, 0, CHECK_NONE, LINE_RATE);
+    drain();
+
+    // Clear what the outputs from the contents at power-up may have set
+    write_register(REG_STATUS, 32'h0000_0004);
+    expect_clip_as(CLIP_NO, "clip reset: after zero samples");
+
+    // Taps 0 and T - 1 of both outputs
+    write_kernel(0, 0, 32'(CLIP_NEAR_GAIN));
+    write_kernel(0, 3, 32'(CLIP_NEAR_GAIN));
+    write_kernel(0, 4 * (LINEAR_TAPS - 1), 32'(CLIP_FAR_GAIN));
+    write_kernel(0, 4 * (LINEAR_TAPS - 1) + 3, 32'(CLIP_FAR_GAIN));
+
+    for (int round = 0; round < CLIP_RESET_ROUNDS; round++) begin
+      clip_reset_round(round, line);
+      line += CLIP_RESET_BEFORE + CLIP_RESET_AFTER;
+    end
+    note($sformatf("clip reset: %0d of %0d rounds cleared at SYMBOLS %0d, the earliest %0d edges after out_valid of the last output that rests on samples from before the reset",
+                   clip_reset_exact, CLIP_RESET_ROUNDS, CLIP_CLEAR_SYMBOLS, clip_reset_margin));
+    if (clip_reset_exact == 0) begin
+      fail($sformatf("clip reset: no round cleared at SYMBOLS %0d exactly", CLIP_CLEAR_SYMBOLS));
+    end
+  endtask
+
   // Watchdog and verdict
 
   initial begin
@@ -2356,6 +3127,7 @@
     total = failures + ahb.violations;
     note($sformatf("%0d outputs checked, %0d lost to resets, %0d transfers, %0d AHB violations",
                    outputs_checked, outputs_lost, ahb.transfers, ahb.violations));
+    note($sformatf("%0d MSE reads checked against the model", quality_reads));
     finished = 1'b1;
     if (total == 0) begin
       $display("BENCH PASS");
@@ -2413,10 +3185,21 @@
         "rounding": run_rounding();
         "kernel_map": run_kernel_map();
         "nonlinear_start": run_nonlinear_start();
+        "link_quality": run_link_quality();
+        "mse_reset": run_mse_reset();
+        "clip_reset": run_clip_reset();
         default: fail($sformatf("no run named %s", part));
       endcase
       note($sformatf("%s: %0d clipped outputs", part, clipped_outputs));
       expect_clip($sformatf("end of %s", part));
+
+      // MSE0 and MSE1 after the last stream, unless an unmatched output left them unknown
+      note($sformatf("%s: %0d lines followed the model's averages", part, step_lines));
+      if (averages_known()) begin
+        expect_quality($sformatf("end of %s", part));
+      end else begin
+        note($sformatf("%s: MSE not read at the end, an output matched no line of the case", part));
+      end
       tests++;
       part = "";
     end
