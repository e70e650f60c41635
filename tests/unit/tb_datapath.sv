// Datapath bench

`timescale 1ns / 1ps

module tb_datapath;

  import seille_eq_pkg::PHASE_OFFSET;
  import seille_eq_pkg::KERNEL_LATENCY;
  import seille_eq_pkg::OUT_LATENCY;
  import seille_eq_pkg::ERROR_LATENCY;

  parameter int LINEAR_TAPS = 7;
  parameter int SYMBOLS = 3000;
  parameter int SEED = 1;

  // Products of the specification: stream and delay of a, b and conj(c)
  localparam int TABLE [8][6] = '{
    '{0, 1, 0, 1, 0, 1},
    '{1, 1, 1, 1, 1, 1},
    '{0, 1, 1, 1, 1, 1},
    '{1, 1, 0, 1, 0, 1},
    '{0, 2, 0, 1, 0, 1},
    '{1, 2, 1, 1, 1, 1},
    '{0, 1, 0, 1, 1, 1},
    '{1, 1, 1, 1, 0, 1}
  };
  localparam int HALF_LEVELS [8] = '{1, 2, 3, 4, 6, 8, 12, 16};
  localparam int CORNER [8] = '{0, 0, 1, 0, 2, 0, 4, 0};
  localparam int RESET_SHIFT [8] = '{12, 11, 10, 10, 9, 9, 8, 8};
  localparam int HISTORY = 65536;

  // Outputs that rest on samples from before power-up or a broken symbol are not compared
  localparam int WARM_UP = LINEAR_TAPS - 1 > 3 ? LINEAR_TAPS - 1 : 3;

  // A reset before this edge after acceptance leaves the history incomplete
  localparam int HISTORY_DONE = PHASE_OFFSET + KERNEL_LATENCY + 1;

  logic         clk;
  logic         rst;
  logic         scan_en;
  logic         in_valid;
  logic [11:0]  in_s0_i;
  logic [11:0]  in_s0_q;
  logic [11:0]  in_s1_i;
  logic [11:0]  in_s1_q;
  logic [3:0]   ctrl_profile;
  logic         ctrl_freeze;
  logic [111:0] profile_table;
  logic         drop_pulse;
  logic         accept_pulse;
  logic         ph_valid;
  logic [1:0]   ph_phase;
  logic [3:0]   ph_sym;
  logic [3:0]   ph_profile;
  logic         ph_freeze;
  logic [255:0] ph_regressor;
  logic [511:0] kernel;
  logic         err_valid;
  logic [3:0]   err_sym;
  logic [29:0]  err_0;
  logic [29:0]  err_1;
  logic         out_valid;
  logic [13:0]  out_s0_i;
  logic [13:0]  out_s0_q;
  logic [13:0]  out_s1_i;
  logic [13:0]  out_s1_q;

  seille_eq_datapath #(
    .LINEAR_TAPS (LINEAR_TAPS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_s0_i       (in_s0_i),
    .in_s0_q       (in_s0_q),
    .in_s1_i       (in_s1_i),
    .in_s1_q       (in_s1_q),
    .ctrl_profile  (ctrl_profile),
    .ctrl_freeze   (ctrl_freeze),
    .profile_table (profile_table),
    .drop_pulse    (drop_pulse),
    .accept_pulse  (accept_pulse),
    .ph_valid      (ph_valid),
    .ph_phase      (ph_phase),
    .ph_sym        (ph_sym),
    .ph_profile    (ph_profile),
    .ph_freeze     (ph_freeze),
    .ph_regressor  (ph_regressor),
    .kernel        (kernel),
    .err_valid     (err_valid),
    .err_sym       (err_sym),
    .err_0         (err_0),
    .err_1         (err_1),
    .out_valid     (out_valid),
    .out_s0_i      (out_s0_i),
    .out_s0_q      (out_s0_q),
    .out_s1_i      (out_s1_i),
    .out_s1_q      (out_s1_q)
  );

  // Symbol record, indexed by the count since the last reset
  typedef struct {
    longint x_re [2];
    longint x_im [2];
    int     profile;
    bit     freeze;
    int     accepted;
    int     sym;
    logic [6:0] entry;
  } symbol_t;

  symbol_t     symbols [HISTORY];
  longint      product_re [HISTORY][8];
  longint      product_im [HISTORY][8];
  logic [31:0] kernels [16][64];
  int          cycle;
  int          last_accept;
  int          symbol_count;
  int          history_count;
  int          valid_from;
  int          resets_in_flight;
  int          resets_between;
  int          first_after_reset;
  int          last_reset;
  int          accepted_total;
  int          checked_outputs;
  int          checked_errors;
  int          checked_phases;
  int          failures;
  int          corner_moves;
  int          entry_symbol;
  int          saturated_outputs;
  int          delivery_resets;
  int          beside_delivery_resets;
  logic [55:0] last_outputs;
  int          expected_accept [int];
  int          expected_drop [int];
  int          expected_phase [int];
  int          expected_out [int];
  int          expected_err [int];
  logic [511:0] kernel_next;

  // Model arithmetic
  function automatic longint saturate(longint value, int width);
    longint high;
    high = (longint'(1) <<< (width - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint field(logic [31:0] word, int part);
    return part == 0 ? longint'(signed'(word[15:0])) : longint'(signed'(word[31:16]));
  endfunction

  // Search every centre of the clustering rule for the nearest, halfway up
  function automatic longint two_term(longint value);
    longint magnitude;
    longint best;
    longint centre;
    longint distance;
    longint best_distance;
    magnitude = value < 0 ? -value : value;
    best = 0;
    best_distance = magnitude;
    for (int n = 1; n <= 10; n++) begin
      for (int m = 0; m <= 10; m++) begin
        if (m == n) continue;
        centre = longint'(1) <<< (14 - n);
        if (m > 0) centre += longint'(1) <<< (14 - m);
        distance = centre > magnitude ? centre - magnitude : magnitude - centre;
        if (distance < best_distance || (distance == best_distance && centre > best)) begin
          best = centre;
          best_distance = distance;
        end
      end
    end
    return value < 0 ? -best : best;
  endfunction

  task automatic compute_products(int n);
    longint a_re, a_im, b_re, b_im, c_re, c_im, m_re, m_im, r_re, r_im;
    for (int j = 0; j < 8; j++) begin
      a_re = symbols[n - TABLE[j][1]].x_re[TABLE[j][0]];
      a_im = symbols[n - TABLE[j][1]].x_im[TABLE[j][0]];
      b_re = symbols[n - TABLE[j][3]].x_re[TABLE[j][2]];
      b_im = symbols[n - TABLE[j][3]].x_im[TABLE[j][2]];
      c_re = symbols[n - TABLE[j][5]].x_re[TABLE[j][4]];
      c_im = symbols[n - TABLE[j][5]].x_im[TABLE[j][4]];
      m_re = a_re * b_re - a_im * b_im;
      m_im = a_re * b_im + a_im * b_re;
      r_re = saturate(round_shift(m_re, 9), 16);
      r_im = saturate(round_shift(m_im, 9), 16);
      m_re = r_re * c_re + r_im * c_im;
      m_im = r_im * c_re - r_re * c_im;
      product_re[n][j] = saturate(round_shift(m_re, 11), 16);
      product_im[n][j] = saturate(round_shift(m_im, 11), 16);
    end
  endtask

  function automatic longint term_part(int n, int t, int part);
    int j;
    int delay;
    j = t / 2;
    delay = t % 2;
    return part == 0 ? product_re[n - delay][j] : product_im[n - delay][j];
  endfunction

  // Compute output o of symbol n, real part then imaginary part
  task automatic model_output(int n, int o, output longint y_re, output longint y_im);
    longint total_re, total_im, s_re, s_im, h_re, h_im, x_re, x_im, g_re, g_im, z_re, z_im;
    int profile;
    profile = symbols[n].profile;
    total_re = 0;
    total_im = 0;
    for (int k = 0; k < LINEAR_TAPS; k++) begin
      s_re = 0;
      s_im = 0;
      for (int p = 2 * o; p < 2 * o + 2; p++) begin
        h_re = field(kernels[profile][4 * k + p], 0);
        h_im = field(kernels[profile][4 * k + p], 1);
        x_re = symbols[n - k].x_re[p % 2];
        x_im = symbols[n - k].x_im[p % 2];
        s_re += x_re * h_re - x_im * h_im;
        s_im += x_re * h_im + x_im * h_re;
      end
      total_re += saturate(s_re >>> 9, 24);
      total_im += saturate(s_im >>> 9, 24);
    end
    for (int k = 0; k < 8; k++) begin
      s_re = 0;
      s_im = 0;
      for (int p = 2 * o; p < 2 * o + 2; p++) begin
        g_re = two_term(field(kernels[profile][4 * (8 + k) + p], 0));
        g_im = two_term(field(kernels[profile][4 * (8 + k) + p], 1));
        z_re = term_part(n, 2 * k + p % 2, 0);
        z_im = term_part(n, 2 * k + p % 2, 1);
        s_re += (z_re * g_re - z_im * g_im) / 16;
        s_im += (z_re * g_im + z_im * g_re) / 16;
      end
      total_re += saturate(s_re >>> 7, 24);
      total_im += saturate(s_im >>> 7, 24);
    end
    y_re = saturate((total_re + 4) >>> 3, 14);
    y_im = saturate((total_im + 4) >>> 3, 14);
  endtask

  // Slice both axes and form e = d - y
  task automatic model_error(longint y_re, longint y_im, logic [6:0] entry, output longint e_re, output longint e_im);
    int code, shift, half, corner, target;
    longint level [2];
    longint y [2];
    longint moved [2];
    longint fold [2];
    longint point [2];
    longint moved_point [2];
    longint cost_i, cost_q;
    code = entry[2:0];
    shift = entry[6:3];
    half = HALF_LEVELS[code];
    corner = CORNER[code];
    y[0] = y_re;
    y[1] = y_im;
    for (int a = 0; a < 2; a++) begin
      level[a] = y[a] >>> (shift + 1);
      if (level[a] > half - 1) level[a] = half - 1;
      if (level[a] < -half) level[a] = -half;
      fold[a] = level[a] >= 0 ? level[a] : -level[a] - 1;
    end
    if (corner > 0 && fold[0] >= half - corner && fold[1] >= half - corner) begin
      target = half - corner - 1;
      for (int a = 0; a < 2; a++) begin
        moved[a] = level[a] >= 0 ? target : -target - 1;
        point[a] = (2 * level[a] + 1) <<< shift;
        moved_point[a] = (2 * moved[a] + 1) <<< shift;
      end
      cost_i = (y[0] - moved_point[0]) * (y[0] - moved_point[0]) + (y[1] - point[1]) * (y[1] - point[1]);
      cost_q = (y[0] - point[0]) * (y[0] - point[0]) + (y[1] - moved_point[1]) * (y[1] - moved_point[1]);
      if (cost_i <= cost_q) level[0] = moved[0];
      else level[1] = moved[1];
      corner_moves++;
    end
    e_re = saturate(((2 * level[0] + 1) <<< shift) - y[0], 15);
    e_im = saturate(((2 * level[1] + 1) <<< shift) - y[1], 15);
  endtask

  function automatic logic [15:0] model_regressor(int n, int u, int p);
    longint re, im;
    if (u < 8) begin
      if (u >= LINEAR_TAPS) return 16'd0;
      re = symbols[n - u].x_re[p % 2] >>> 4;
      im = symbols[n - u].x_im[p % 2] >>> 4;
    end else begin
      re = saturate(term_part(n, 2 * (u - 8) + p % 2, 0) >>> 6, 8);
      im = saturate(term_part(n, 2 * (u - 8) + p % 2, 1) >>> 6, 8);
    end
    return {im[7:0], re[7:0]};
  endfunction

  // Kernel store: word {profile, phase} two cycles after the read
  always_ff @(posedge clk) begin
    for (int u = 0; u < 16; u++) begin
      kernel_next[32 * u +: 32] <= (u < 8 && u >= LINEAR_TAPS) ? 32'd0 : kernels[ph_profile][4 * u + ph_phase];
    end
    kernel <= kernel_next;
  end

  // Report a mismatch
  task automatic fail(string what);
    failures++;
    if (failures <= 20) $display("tb_datapath: FAIL at cycle %0d: %s", cycle, what);
  endtask

  function automatic string output_text(logic [55:0] outputs);
    return $sformatf("%0d %0d %0d %0d", signed'(outputs[13:0]), signed'(outputs[27:14]), signed'(outputs[41:28]), signed'(outputs[55:42]));
  endfunction

  // Check the outputs of the cycle that the last edge started
  task automatic check_cycle();
    int n;
    logic [6:0] entry;
    longint y_re [2];
    longint y_im [2];
    longint e_re [2];
    longint e_im [2];
    logic [15:0] regressor;
    logic [55:0] outputs;
    if (accept_pulse !== expected_accept.exists(cycle)) fail($sformatf("accept_pulse %b", accept_pulse));
    if (drop_pulse !== expected_drop.exists(cycle)) fail($sformatf("drop_pulse %b", drop_pulse));
    if (ph_valid !== expected_phase.exists(cycle)) fail($sformatf("ph_valid %b", ph_valid));
    if (out_valid !== expected_out.exists(cycle)) fail($sformatf("out_valid %b", out_valid));
    if (err_valid !== expected_err.exists(cycle)) fail($sformatf("err_valid %b", err_valid));
    if (expected_phase.exists(cycle)) begin
      n = expected_phase[cycle] / 4;
      if (ph_phase !== 2'(expected_phase[cycle] % 4)) fail($sformatf("ph_phase %0d", ph_phase));
      if (ph_sym !== 4'(symbols[n].sym)) fail($sformatf("ph_sym %0d for symbol %0d", ph_sym, n));
      if (ph_profile !== 4'(symbols[n].profile)) fail("ph_profile");
      if (ph_freeze !== symbols[n].freeze) fail("ph_freeze");
      if (n - valid_from >= WARM_UP) begin
        for (int u = 0; u < 16; u++) begin
          regressor = model_regressor(n, u, expected_phase[cycle] % 4);
          if (ph_regressor[16 * u +: 16] !== regressor) fail($sformatf("regressor of unit %0d phase %0d symbol %0d: %h, model %h", u, expected_phase[cycle] % 4, n, ph_regressor[16 * u +: 16], regressor));
        end
      end
      checked_phases++;
    end
    if (expected_out.exists(cycle)) begin
      n = expected_out[cycle];
      if (n - valid_from >= WARM_UP) begin
        model_output(n, 0, y_re[0], y_im[0]);
        model_output(n, 1, y_re[1], y_im[1]);
        if (out_s0_i !== 14'(y_re[0]) || out_s0_q !== 14'(y_im[0]) || out_s1_i !== 14'(y_re[1]) || out_s1_q !== 14'(y_im[1])) begin
          fail($sformatf("outputs of symbol %0d: %0d %0d %0d %0d, model %0d %0d %0d %0d", n, signed'(out_s0_i), signed'(out_s0_q), signed'(out_s1_i), signed'(out_s1_q), y_re[0], y_im[0], y_re[1], y_im[1]));
        end
        if (y_re[0] == 8191 || y_re[0] == -8192 || y_im[1] == 8191 || y_im[1] == -8192) saturated_outputs++;
        checked_outputs++;
      end
    end
    if (expected_err.exists(cycle)) begin
      n = expected_err[cycle];
      if (err_sym !== 4'(symbols[n].sym)) fail($sformatf("err_sym %0d for symbol %0d", err_sym, n));
      if (n - valid_from >= WARM_UP) begin
        entry = symbols[n].entry;
        for (int o = 0; o < 2; o++) begin
          model_output(n, o, y_re[o], y_im[o]);
          model_error(y_re[o], y_im[o], entry, e_re[o], e_im[o]);
        end
        if (err_0 !== {15'(e_im[0]), 15'(e_re[0])} || err_1 !== {15'(e_im[1]), 15'(e_re[1])}) begin
          fail($sformatf("errors of symbol %0d: %h %h, model %h %h", n, err_0, err_1, {15'(e_im[0]), 15'(e_re[0])}, {15'(e_im[1]), 15'(e_re[1])}));
        end
        checked_errors++;
      end
    end

    // Hold the output buses between out_valid pulses, in reset too
    outputs = {out_s1_q, out_s1_i, out_s0_q, out_s0_i};
    if (cycle > 1 && out_valid !== 1'b1 && outputs !== last_outputs) begin
      fail($sformatf("outputs changed without out_valid, rst %b: %s to %s", rst, output_text(last_outputs), output_text(outputs)));
    end
    last_outputs = outputs;
  endtask

  // Forget everything scheduled from a reset edge on
  task automatic clear_after(int edge_cycle);
    int keys [$];
    foreach (expected_accept[c]) if (c >= edge_cycle) keys.push_back(c);
    foreach (keys[i]) expected_accept.delete(keys[i]);
    keys.delete();
    foreach (expected_drop[c]) if (c >= edge_cycle) keys.push_back(c);
    foreach (keys[i]) expected_drop.delete(keys[i]);
    keys.delete();
    foreach (expected_phase[c]) if (c >= edge_cycle) keys.push_back(c);
    foreach (keys[i]) expected_phase.delete(keys[i]);
    keys.delete();
    foreach (expected_out[c]) if (c >= edge_cycle) keys.push_back(c);
    foreach (keys[i]) expected_out.delete(keys[i]);
    keys.delete();
    foreach (expected_err[c]) if (c >= edge_cycle) keys.push_back(c);
    foreach (keys[i]) expected_err.delete(keys[i]);
  endtask

  // Record what the DUT samples on this edge
  task automatic sample_edge();
    int n;
    if (entry_symbol >= 0) symbols[entry_symbol].entry = profile_table[7 * symbols[entry_symbol].profile +: 7];
    entry_symbol = -1;
    if (rst) begin
      if (expected_out.exists(cycle)) delivery_resets++;
      else if (expected_out.exists(cycle - 1) || expected_out.exists(cycle + 1)) beside_delivery_resets++;
      if (history_count > 0 && symbols[history_count - 1].accepted + HISTORY_DONE > cycle) begin
        valid_from = history_count;
        resets_in_flight++;
      end else if (symbol_count > 0) begin
        resets_between++;
      end
      clear_after(cycle);
      last_accept = -100;
      symbol_count = 0;
      last_reset = cycle;
      return;
    end
    if (!in_valid) return;
    if (cycle - last_accept < 4) begin
      expected_drop[cycle + 1] = 1;
      return;
    end
    n = history_count;
    if (n >= HISTORY) $fatal(1, "tb_datapath: history too short");
    symbols[n].sym = symbol_count;
    symbols[n].x_re[0] = longint'(signed'(in_s0_i));
    symbols[n].x_im[0] = longint'(signed'(in_s0_q));
    symbols[n].x_re[1] = longint'(signed'(in_s1_i));
    symbols[n].x_im[1] = longint'(signed'(in_s1_q));
    symbols[n].profile = ctrl_profile;
    symbols[n].freeze = ctrl_freeze;
    symbols[n].accepted = cycle;
    entry_symbol = n;
    if (n >= 2) compute_products(n);
    expected_accept[cycle + 1] = 1;
    for (int p = 0; p < 4; p++) expected_phase[cycle + PHASE_OFFSET + p] = 4 * n + p;
    expected_out[cycle + OUT_LATENCY - 1] = n;
    expected_err[cycle + ERROR_LATENCY - 1] = n;
    if (cycle == last_reset + 1) first_after_reset++;
    last_accept = cycle;
    symbol_count++;
    history_count++;
    accepted_total++;
  endtask

  // Clock one edge, then record and check it
  task automatic advance();
    @(posedge clk);
    cycle++;
    sample_edge();
    @(negedge clk);
    check_cycle();
  endtask

  // Pick a sample, now and then at full scale
  function automatic logic [11:0] random_sample();
    int choice;
    choice = $urandom_range(0, 39);
    if (choice == 0) return 12'h800;
    if (choice == 1) return 12'h7ff;
    if (choice < 6) return 12'($urandom_range(0, 4095));
    return 12'($signed($urandom_range(0, 1023)) - 512);
  endfunction

  // Profiles 12 to 15 take kernels of any size, the others moderate ones
  function automatic logic [15:0] random_kernel(int profile, int scale);
    int choice;
    choice = $urandom_range(0, 19);
    if (choice == 0) return 16'd0;
    if (profile >= 12 && choice == 1) return 16'h8000;
    if (profile >= 12 && choice == 2) return 16'h7fff;
    if (profile >= 12) return 16'($urandom_range(0, 65535));
    return 16'($signed($urandom_range(0, 2 * scale)) - scale);
  endfunction

  always #0.5 clk = !clk;

  // Open the output gate in reset, a fault that the hold check must report
  // Force the enable at the falling edge, while the gate latch is open. A
  // continuous force of the expression takes effect one edge late here.
  bit gate_fault;
  logic gate_enable;

  initial begin
    gate_fault = $test$plusargs("out_gate_without_reset");
    if (gate_fault) $display("tb_datapath: output gate forced open in reset");
  end

  always @(negedge clk) begin
    if (gate_fault) begin
      gate_enable = dut.u_merge_tree.group_valid && dut.u_merge_tree.group_output;
      force dut.u_merge_tree.u_out_gate.enable = gate_enable;
    end
  end

  initial begin
    int gap;
    int quiet;
    int profile_entry;
    int offset;
    int length;
    int target;
    int fed;
    bit feeding;
    void'($urandom(SEED));
    clk = 1'b0;
    rst = 1'b1;
    scan_en = 1'b0;
    in_valid = 1'b0;
    in_s0_i = '0;
    in_s0_q = '0;
    in_s1_i = '0;
    in_s1_q = '0;
    ctrl_profile = '0;
    ctrl_freeze = 1'b1;
    cycle = 0;
    last_accept = -100;
    symbol_count = 0;
    history_count = 0;
    valid_from = 0;
    last_reset = -100;
    failures = 0;
    entry_symbol = -1;
    for (int p = 0; p < 16; p++) begin
      profile_table[7 * p +: 7] = {4'(RESET_SHIFT[p % 8]), 3'(p % 8)};
      for (int s = 0; s < 64; s++) begin
        if (s / 4 < 8) kernels[p][s] = {random_kernel(p, s < 4 ? 8000 : 1500), random_kernel(p, s < 4 ? 8000 : 1500)};
        else kernels[p][s] = {random_kernel(p, 3000), random_kernel(p, 3000)};
      end
    end
    $display("tb_datapath: LINEAR_TAPS %0d, PHASE_OFFSET %0d, OUT_LATENCY %0d, ERROR_LATENCY %0d, seed %0d", LINEAR_TAPS, PHASE_OFFSET, OUT_LATENCY, ERROR_LATENCY, SEED);
    gap = 0;
    quiet = 0;
    while (accepted_total < SYMBOLS) begin
      advance();
      if (cycle % 20000 == 0) $display("tb_datapath: cycle %0d, %0d symbols accepted, %0d outputs checked", cycle, accepted_total, checked_outputs);

      // Drive the next edge
      // Reset at random, or inside a quiet stretch so that no symbol is in flight
      if (quiet == 0 && $urandom_range(0, 799) == 0) quiet = 24;
      rst = cycle < 5 || $urandom_range(0, 999) == 0 || (rst && $urandom_range(0, 2) == 0) || quiet == 10 || quiet == 9;
      if (quiet > 0) begin
        quiet--;
        in_valid = quiet == 7 && $urandom_range(0, 1) == 0;
      end else if (gap > 0) begin
        gap--;
        in_valid = 1'b0;
      end else begin
        in_valid = 1'b1;
        case ($urandom_range(0, 19))
          0: gap = $urandom_range(4, 12);
          1: gap = $urandom_range(0, 2);
          2: gap = 0;
          default: gap = 3;
        endcase
      end
      in_s0_i = random_sample();
      in_s0_q = random_sample();
      in_s1_i = random_sample();
      in_s1_q = random_sample();
      if ($urandom_range(0, 29) == 0) ctrl_profile = 4'($urandom_range(0, 15));
      if ($urandom_range(0, 29) == 0) ctrl_freeze = !ctrl_freeze;
      if ($urandom_range(0, 199) == 0) begin
        profile_entry = $urandom_range(0, 15);
        profile_table[7 * profile_entry +: 7] = {4'($urandom_range(0, 15)), 3'($urandom_range(0, 7))};
      end
    end

    // Reset on the delivery edge of a symbol and on the edges beside it
    // Every other trial feeds symbols up to the reset, which then also breaks the symbols behind.
    for (int trial = 0; trial < 12; trial++) begin
      offset = trial % 3 - 1;
      length = 1 + trial / 6;
      target = 0;
      fed = 0;
      while (target == 0 || cycle < target + length - 1) begin
        rst = target > 0 && cycle + 1 >= target;
        feeding = target == 0 || trial % 2 == 0;
        in_valid = feeding && !rst;
        in_s0_i = random_sample();
        in_s0_q = random_sample();
        in_s1_i = random_sample();
        in_s1_q = random_sample();
        advance();
        if (history_count > 0 && symbols[history_count - 1].accepted == cycle) fed++;
        if (target == 0 && fed == 6) target = cycle + OUT_LATENCY - 1 + offset;
      end
    end
    rst = 1'b0;

    // Drain the pipeline
    in_valid = 1'b0;
    repeat (40) advance();
    $display("tb_datapath: %0d symbols, %0d outputs, %0d errors and %0d phases checked, %0d corner moves, %0d saturated outputs", accepted_total, checked_outputs, checked_errors, checked_phases, corner_moves, saturated_outputs);
    $display("tb_datapath: %0d resets between symbols, %0d resets that broke a symbol, %0d symbols accepted on the first edge after a reset", resets_between, resets_in_flight, first_after_reset);
    $display("tb_datapath: %0d reset edges on a delivery edge, %0d beside one", delivery_resets, beside_delivery_resets);
    if (failures == 0 && checked_outputs > SYMBOLS / 2 && delivery_resets > 0 && beside_delivery_resets > 0) $display("tb_datapath: PASS");
    else $display("tb_datapath: FAIL, %0d mismatches", failures);
    $finish;
  end

endmodule
