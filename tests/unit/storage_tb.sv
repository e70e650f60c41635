// Storage unit testbench

`timescale 1ns/1ps

module storage_tb #(
  parameter int T = seille_eq_pkg::LINEAR_TAPS
);
  import seille_eq_pkg::*;

  localparam int TIMEOUT_CYCLES = 400000;
  localparam int HOST_WATCHDOG = 100;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         ph_valid = 1'b0;
  logic [1:0]   ph_phase = '0;
  logic [3:0]   ph_sym = '0;
  logic [3:0]   ph_profile = '0;
  logic         ph_freeze = 1'b1;
  logic [255:0] ph_regressor = '0;
  logic         err_valid = 1'b0;
  logic [3:0]   err_sym = '0;
  logic [29:0]  err_0 = '0;
  logic [29:0]  err_1 = '0;
  logic [3:0]   mu_linear = 4'd15;
  logic [3:0]   mu_nonlinear = 4'd15;
  logic         host_req_valid = 1'b0;
  logic         host_req_write = 1'b0;
  logic [9:0]   host_req_addr = '0;
  logic [31:0]  host_req_wdata = '0;
  logic [511:0] kernel;
  logic         host_resp_valid;
  logic [31:0]  host_resp_rdata;
  logic         adapting;

  seille_eq_storage #(
    .LINEAR_TAPS (T)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ph_valid        (ph_valid),
    .ph_phase        (ph_phase),
    .ph_sym          (ph_sym),
    .ph_profile      (ph_profile),
    .ph_freeze       (ph_freeze),
    .ph_regressor    (ph_regressor),
    .err_valid       (err_valid),
    .err_sym         (err_sym),
    .err_0           (err_0),
    .err_1           (err_1),
    .mu_linear       (mu_linear),
    .mu_nonlinear    (mu_nonlinear),
    .host_req_valid  (host_req_valid),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_wdata  (host_req_wdata),
    .kernel          (kernel),
    .host_resp_valid (host_resp_valid),
    .host_resp_rdata (host_resp_rdata),
    .adapting        (adapting)
  );

  always #0.5 clk = ~clk;

  // Kernel SRAM ports, seen at the wrappers

  function automatic bit unit_present(int unit);
    return unit >= 8 || unit < T;
  endfunction

  // Kernel SRAM {u[3], u[1:0]} and half u[2] of unit u, and back
  function automatic int sram_of(int unit);
    logic [3:0] u = 4'(unit);
    return int'({u[3], u[1:0]});
  endfunction

  function automatic int half_of(int unit);
    logic [3:0] u = 4'(unit);
    return int'(u[2]);
  endfunction

  function automatic int unit_of(int bank, int half);
    logic [2:0] b = 3'(bank);
    return int'({b[2], 1'(half), b[1:0]});
  endfunction

  logic        port_read_enable [8];
  logic [5:0]  port_read_address [8];
  logic        port_write_enable [8];
  logic [5:0]  port_write_address [8];
  logic [63:0] port_write_data [8];
  logic [63:0] port_write_mask [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_port
    assign port_read_enable[bank] = dut.u_kernel_store.g_bank[bank].u_sram.read_enable;
    assign port_read_address[bank] = dut.u_kernel_store.g_bank[bank].u_sram.read_address;
    assign port_write_enable[bank] = dut.u_kernel_store.g_bank[bank].u_sram.write_enable;
    assign port_write_address[bank] = dut.u_kernel_store.g_bank[bank].u_sram.write_address;
    assign port_write_data[bank] = dut.u_kernel_store.g_bank[bank].u_sram.write_data;
    assign port_write_mask[bank] = dut.u_kernel_store.g_bank[bank].u_sram.write_mask;
  end

  // Reference model, written from the specification

  logic [63:0] memory_model [8][64];
  bit          memory_known [8][64][2];

  int          cycle = 0;
  int          checks = 0;
  int          failures = 0;
  bit          monitor_on = 1'b1;
  int          reset_epoch = 0;

  int          symbol_count = 0;
  logic [3:0]  profile_log [32];
  bit          freeze_log [32];
  logic [15:0] regressor_log [32][4][16];
  logic [29:0] error_log [32][2];
  bit          error_seen [32];
  int          power_model = 0;
  int          power_partial = 0;
  int          step_linear = 15;
  int          step_nonlinear = 15;

  bit          symbol_allowed = 1'b0;
  int          symbol_bank = 0;
  longint      symbol_delta [4][2][2];
  bit          model_adapting = 1'b0;

  bit          pending_write [8][8];
  logic [5:0]  pending_address [8][8];
  logic [63:0] pending_data [8][8];

  logic [511:0] expected_kernel [4];
  logic [511:0] expected_mask [4];
  bit           expected_check [4];

  bit          host_outstanding = 1'b0;
  bit          host_is_write;
  logic [9:0]  host_address;
  logic [31:0] host_data;
  bit          host_landed;
  int          host_start;
  int          host_limit = HOST_WATCHDOG;
  int          host_next_limit = HOST_WATCHDOG;
  logic [31:0] host_candidates [$];

  int          write_offset_count [5];
  int          filter_delay_count = 0;
  int          window_wait_count = 0;
  int          slot_read_count = 0;
  int          idle_read_count = 0;
  int          update_write_count = 0;
  int          bank_update_count [8];
  int          host_write_count = 0;
  int          host_read_count = 0;
  int          saturation_count = 0;

  function automatic int floor_log2(int value);
    int result = 0;
    for (int bit_index = 1; bit_index < 31; bit_index++) begin
      if (value >= (1 << bit_index)) begin
        result = bit_index;
      end
    end
    return result;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic logic [15:0] saturate(longint value, bit nonlinear);
    longint upper = nonlinear ? 14335 : 32767;
    longint lower = nonlinear ? -14335 : -32768;
    if (value > upper) begin
      saturation_count++;
      return 16'(upper);
    end
    if (value < lower) begin
      saturation_count++;
      return 16'(lower);
    end
    return 16'(value);
  endfunction

  function automatic bit update_allowed(int symbol);
    if (freeze_log[symbol % 32]) begin
      return 1'b0;
    end
    if (symbol < H) begin
      return 1'b0;
    end
    for (int back = 1; back <= H; back++) begin
      if (profile_log[(symbol - back) % 32] != profile_log[symbol % 32]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Increments of every slot of the bank that symbol n updates
  function automatic void compute_deltas(int symbol);
    int source = symbol - D;
    int shift_linear = step_linear + floor_log2(power_model);
    int shift_nonlinear = step_nonlinear + floor_log2(power_model);
    if (!error_seen[source % 32]) begin
      $error("storage_tb: no error logged for symbol %0d", source);
    end
    for (int phase = 0; phase < 4; phase++) begin
      for (int half = 0; half < 2; half++) begin
        int     unit = unit_of(symbol_bank, half);
        logic [15:0] regressor = regressor_log[source % 32][phase][unit];
        logic [29:0] error_value = error_log[source % 32][phase / 2];
        longint regressor_real = longint'($signed(regressor[7:0]));
        longint regressor_imag = longint'($signed(regressor[15:8]));
        longint error_real = longint'($signed(error_value[14:0]));
        longint error_imag = longint'($signed(error_value[29:15]));
        longint cross_real = regressor_real * error_real + regressor_imag * error_imag;
        longint cross_imag = regressor_real * error_imag - regressor_imag * error_real;
        int     shift = unit >= 8 ? shift_nonlinear : shift_linear;
        symbol_delta[phase][half][0] = round_shift(cross_real, shift);
        symbol_delta[phase][half][1] = round_shift(cross_imag, shift);
      end
    end
  endfunction

  function automatic logic [63:0] updated_word(int bank, logic [63:0] word, int phase);
    logic [63:0] result = word;
    for (int half = 0; half < 2; half++) begin
      for (int part = 0; part < 2; part++) begin
        longint value = longint'($signed(word[32*half+16*part +: 16]));
        result[32*half+16*part +: 16] = saturate(value + symbol_delta[phase][half][part], bank >= 4);
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] bank_mask(int bank);
    return unit_present(unit_of(bank, 1)) ? {64{1'b1}} : {32'd0, {32{1'b1}}};
  endfunction

  function automatic logic [5:0] host_word(logic [9:0] address);
    return {address[9:6], address[1:0]};
  endfunction

  function automatic bit under_update(int bank);
    if (ph_valid && symbol_allowed && symbol_bank == bank) begin
      return 1'b1;
    end
    return pending_write[bank][cycle % 8] || pending_write[bank][(cycle + 1) % 8];
  endfunction

  task automatic fail(input string message);
    failures++;
    $error("storage_tb: cycle %0d: %s", cycle, message);
  endtask

  // Clear what a core reset clears
  task automatic model_reset();
    symbol_count = 0;
    power_model = 0;
    symbol_allowed = 1'b0;
    model_adapting = 1'b0;
    host_outstanding = 1'b0;
    host_candidates.delete();
    for (int bank = 0; bank < 8; bank++) begin
      for (int slot = 0; slot < 8; slot++) begin
        pending_write[bank][slot] = 1'b0;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      expected_check[slot] = 1'b0;
    end
    for (int slot = 0; slot < 32; slot++) begin
      error_seen[slot] = 1'b0;
    end
  endtask

  // Log the symbol and predict its update
  task automatic observe_phase();
    int symbol;
    if (ph_phase == 2'd0) begin
      symbol = symbol_count;
      symbol_count++;
      if (ph_sym != 4'(symbol)) begin
        fail($sformatf("ph_sym %0d for symbol %0d", ph_sym, symbol));
      end
      profile_log[symbol % 32] = ph_profile;
      freeze_log[symbol % 32] = ph_freeze;
      error_seen[symbol % 32] = 1'b0;
      symbol_bank = symbol % 8;
      symbol_allowed = update_allowed(symbol);
      if (symbol_allowed) begin
        compute_deltas(symbol);
      end
    end
    symbol = symbol_count - 1;
    for (int unit = 0; unit < 16; unit++) begin
      regressor_log[symbol % 32][ph_phase][unit] = ph_regressor[16*unit +: 16];
    end
    if (ph_phase == 2'd0) begin
      power_partial = $signed(ph_regressor[7:0]) * $signed(ph_regressor[7:0]) + $signed(ph_regressor[15:8]) * $signed(ph_regressor[15:8]);
    end
    if (ph_phase == 2'd3) begin
      step_linear = int'(mu_linear);
      step_nonlinear = int'(mu_nonlinear);
    end
    if (ph_phase == 2'd1) begin
      int sample = power_partial + $signed(ph_regressor[7:0]) * $signed(ph_regressor[7:0]) + $signed(ph_regressor[15:8]) * $signed(ph_regressor[15:8]);
      power_model = power_model + ((sample - power_model) >>> 4);
    end
  endtask

  // Check one bank's ports for this cycle and apply its writes
  task automatic observe_bank(int bank);
    logic [5:0] filter_address = {ph_profile, ph_phase};
    bit         host_here;
    bit         host_read_here;
    bit         host_half;
    logic [5:0] address;

    host_here = host_outstanding && sram_of(int'(host_address[5:2])) == bank && unit_present(int'(host_address[5:2]));
    host_read_here = host_here && !host_is_write;
    host_half = 1'(half_of(int'(host_address[5:2])));

    // Reads
    if (ph_valid && !port_read_enable[bank]) begin
      fail($sformatf("bank %0d skipped the filter read", bank));
    end
    if (port_read_enable[bank]) begin
      address = port_read_address[bank];
      if (ph_valid && address == filter_address) begin
        for (int half = 0; half < 2; half++) begin
          if (unit_present(unit_of(bank, half)) && memory_known[bank][address][half]) begin
            expected_kernel[cycle % 4][32*unit_of(bank, half) +: 32] = memory_model[bank][address][32*half +: 32];
            expected_mask[cycle % 4][32*unit_of(bank, half) +: 32] = '1;
          end
        end
        if (symbol_allowed && symbol_bank == bank) begin
          pending_write[bank][(cycle + 2) % 8] = 1'b1;
          pending_address[bank][(cycle + 2) % 8] = address;
          pending_data[bank][(cycle + 2) % 8] = updated_word(bank, memory_model[bank][address], int'(ph_phase));
        end
        if (host_read_here && address == host_word(host_address) && ph_phase == 2'd0) begin
          host_candidates.push_back(memory_model[bank][address][32*host_half +: 32]);
        end
      end else begin
        if (!host_read_here || address != host_word(host_address)) begin
          fail($sformatf("bank %0d read word %0d for no one", bank, address));
        end else if (ph_valid && ph_phase != 2'd0) begin
          fail($sformatf("bank %0d served the host in phase %0d", bank, ph_phase));
        end else if (under_update(bank)) begin
          fail($sformatf("bank %0d served the host while under update", bank));
        end else begin
          if (ph_valid) begin
            slot_read_count++;
            for (int half = 0; half < 2; half++) begin
              if (unit_present(unit_of(bank, half)) && memory_known[bank][filter_address][half]) begin
                expected_kernel[cycle % 4][32*unit_of(bank, half) +: 32] = memory_model[bank][filter_address][32*half +: 32];
                expected_mask[cycle % 4][32*unit_of(bank, half) +: 32] = '1;
              end
            end
          end else begin
            idle_read_count++;
          end
          if (!memory_known[bank][address][host_half]) begin
            fail("host read of a word never written");
          end
          host_candidates.push_back(memory_model[bank][address][32*host_half +: 32]);
        end
      end
    end

    // Writes
    if (pending_write[bank][cycle % 8]) begin
      if (!port_write_enable[bank]) begin
        fail($sformatf("bank %0d missed its write-back", bank));
      end else if (port_write_address[bank] != pending_address[bank][cycle % 8]) begin
        fail($sformatf("bank %0d wrote back word %0d, expected %0d", bank, port_write_address[bank], pending_address[bank][cycle % 8]));
      end else if (port_write_mask[bank] != bank_mask(bank)) begin
        fail($sformatf("bank %0d write-back mask %h", bank, port_write_mask[bank]));
      end else if ((port_write_data[bank] & bank_mask(bank)) !== (pending_data[bank][cycle % 8] & bank_mask(bank))) begin
        fail($sformatf("bank %0d word %0d updated to %h, expected %h", bank, port_write_address[bank], port_write_data[bank], pending_data[bank][cycle % 8]));
      end else begin
        update_write_count++;
        bank_update_count[bank]++;
        memory_model[bank][port_write_address[bank]] = port_write_data[bank];
      end
      pending_write[bank][cycle % 8] = 1'b0;
    end else if (port_write_enable[bank]) begin
      address = port_write_address[bank];
      if (!host_here || !host_is_write || host_landed) begin
        fail($sformatf("bank %0d wrote word %0d for no one", bank, address));
      end else if (address != host_word(host_address)) begin
        fail($sformatf("bank %0d host write to word %0d, expected %0d", bank, address, host_word(host_address)));
      end else if (port_write_mask[bank] != (host_half ? {32'hFFFFFFFF, 32'd0} : {32'd0, 32'hFFFFFFFF})) begin
        fail($sformatf("bank %0d host write mask %h", bank, port_write_mask[bank]));
      end else if (port_write_data[bank][32*host_half +: 32] !== host_data) begin
        fail($sformatf("bank %0d host write data %h", bank, port_write_data[bank]));
      end else if (ph_valid && address == filter_address) begin
        fail($sformatf("bank %0d host write met the filter read of word %0d", bank, address));
      end else if (under_update(bank)) begin
        fail($sformatf("bank %0d host write while under update", bank));
      end else begin
        host_landed = 1'b1;
        host_write_count++;
        memory_model[bank][address][32*host_half +: 32] = host_data;
        memory_known[bank][address][host_half] = 1'b1;
      end
    end else if (host_here && host_is_write && !host_landed) begin
      if (ph_valid && host_word(host_address) == filter_address && !under_update(bank)) begin
        filter_delay_count++;
      end
      if (under_update(bank)) begin
        window_wait_count++;
      end
    end
  endtask

  task automatic observe_host();
    if (host_req_valid && !host_outstanding) begin
      host_outstanding = 1'b1;
      host_is_write = host_req_write;
      host_address = host_req_addr;
      host_data = host_req_wdata;
      host_landed = 1'b0;
      host_start = cycle;
      host_limit = host_next_limit;
      host_candidates.delete();
      if (host_req_write) begin
        write_offset_count[ph_valid ? int'(ph_phase) : 4]++;
      end
    end
    if (host_outstanding && cycle - host_start > HOST_WATCHDOG) begin
      fail("host request never answered");
      host_outstanding = 1'b0;
    end
  endtask

  task automatic observe_response();
    if (!host_resp_valid) begin
      return;
    end
    if (!host_outstanding) begin
      fail("response without a request");
      return;
    end
    checks++;
    if (cycle - host_start > host_limit) begin
      fail($sformatf("host access took %0d cycles, limit %0d", cycle - host_start, host_limit));
    end
    if (!unit_present(int'(host_address[5:2]))) begin
      if (!host_is_write && host_resp_rdata !== 32'd0) begin
        fail($sformatf("absent slot read %h", host_resp_rdata));
      end
      if (host_landed) begin
        fail("absent slot written");
      end
    end else if (host_is_write) begin
      if (!host_landed) begin
        fail("write answered before it reached the SRAM");
      end
    end else begin
      bit matched = 1'b0;
      foreach (host_candidates[index]) begin
        if (host_candidates[index] === host_resp_rdata) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail($sformatf("host read of %h returned %h", host_address, host_resp_rdata));
      end
      host_read_count++;
    end
    host_outstanding = 1'b0;
  endtask

  task automatic observe_error();
    int symbol;
    if (!err_valid) begin
      return;
    end
    symbol = symbol_count - 1;
    while (symbol >= 0 && 4'(symbol) != err_sym) begin
      symbol--;
    end
    if (symbol < 0) begin
      fail("error for no symbol");
      return;
    end
    error_log[symbol % 32][0] = err_0;
    error_log[symbol % 32][1] = err_1;
    error_seen[symbol % 32] = 1'b1;
  endtask

  task automatic check_kernel();
    int slot = (cycle + 2) % 4;
    if (!expected_check[slot]) begin
      return;
    end
    checks++;
    if ((kernel & expected_mask[slot]) !== (expected_kernel[slot] & expected_mask[slot])) begin
      for (int unit = 0; unit < 16; unit++) begin
        if ((kernel[32*unit +: 32] & expected_mask[slot][32*unit +: 32]) !== (expected_kernel[slot][32*unit +: 32] & expected_mask[slot][32*unit +: 32])) begin
          fail($sformatf("unit %0d kernel %h, expected %h", unit, kernel[32*unit +: 32], expected_kernel[slot][32*unit +: 32]));
        end
      end
    end
    expected_check[slot] = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      model_reset();
    end else if (monitor_on) begin
      check_kernel();
      if (adapting !== model_adapting) begin
        fail($sformatf("adapting %b, expected %b", adapting, model_adapting));
      end
      observe_host();
      if (ph_valid) begin
        observe_phase();
        expected_check[cycle % 4] = 1'b1;
        expected_kernel[cycle % 4] = '0;
        expected_mask[cycle % 4] = '0;
        for (int unit = 0; unit < 16; unit++) begin
          if (!unit_present(unit)) begin
            expected_mask[cycle % 4][32*unit +: 32] = '1;
          end
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        observe_bank(bank);
      end
      if (ph_valid && ph_phase == 2'd0) begin
        model_adapting = symbol_allowed;
      end
      observe_response();
      observe_error();
    end
    cycle++;
    if (cycle > TIMEOUT_CYCLES) begin
      $error("storage_tb: timeout");
      $finish;
    end
  end

  // Stimulus, driven on the falling edge to stay clear of the sampling edge

  int          next_sym = 0;
  int          error_delay = 14;
  int          error_bits = 14;
  int          profile = 0;
  bit          freeze = 1'b1;
  int          gap_max = 0;
  bit          traffic_on = 1'b0;

  function automatic logic [29:0] random_error();
    logic signed [14:0] real_part = 15'($signed($urandom) >>> (32 - error_bits));
    logic signed [14:0] imag_part = 15'($signed($urandom) >>> (32 - error_bits));
    return {imag_part, real_part};
  endfunction

  task automatic send_error(int symbol, int epoch);
    repeat (error_delay) @(negedge clk);
    if (epoch != reset_epoch) begin
      return;
    end
    err_valid <= 1'b1;
    err_sym <= 4'(symbol);
    err_0 <= random_error();
    err_1 <= random_error();
    @(negedge clk);
    err_valid <= 1'b0;
  endtask

  // Drive the four phases of one symbol, then a gap
  task automatic send_symbol(int gap);
    int symbol = next_sym;
    for (int phase = 0; phase < 4; phase++) begin
      @(negedge clk);
      ph_valid <= 1'b1;
      ph_phase <= 2'(phase);
      ph_sym <= 4'(symbol);
      ph_profile <= 4'(profile);
      ph_freeze <= freeze;
      for (int word = 0; word < 8; word++) begin
        ph_regressor[32*word +: 32] <= $urandom;
      end
      if (phase == 0) begin
        int epoch = reset_epoch;
        fork
          send_error(symbol, epoch);
        join_none
      end
    end
    next_sym++;
    for (int idle = 0; idle < gap; idle++) begin
      @(negedge clk);
      ph_valid <= 1'b0;
    end
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      ph_valid <= 1'b0;
    end
  endtask

  task automatic run_symbols(int count);
    for (int index = 0; index < count; index++) begin
      send_symbol(gap_max == 0 ? 0 : $urandom_range(gap_max, 0));
    end
    @(negedge clk);
    ph_valid <= 1'b0;
  endtask

  task automatic host_access(bit write, logic [9:0] address, logic [31:0] data, int limit, output logic [31:0] read_data);
    @(negedge clk);
    host_next_limit = limit;
    host_req_valid <= 1'b1;
    host_req_write <= write;
    host_req_addr <= address;
    host_req_wdata <= data;
    do begin
      @(negedge clk);
    end while (!host_resp_valid);
    read_data = host_resp_rdata;
    host_req_valid <= 1'b0;
    host_req_addr <= 10'($urandom);
    host_req_wdata <= $urandom;
  endtask

  task automatic host_write(logic [9:0] address, logic [31:0] data, int limit);
    logic [31:0] unused;
    host_access(1'b1, address, data, limit, unused);
  endtask

  task automatic host_read(logic [9:0] address, int limit, output logic [31:0] data);
    host_access(1'b0, address, 32'd0, limit, data);
  endtask

  // Kernel values inside the nonlinear range, some of them large
  function automatic logic [31:0] random_kernel(int unit);
    logic [31:0] value = $urandom;
    if (unit >= 8 && $urandom_range(3, 0) != 0) begin
      value[15:0] = 16'($signed(value[15:0]) >>> 2);
      value[31:16] = 16'($signed(value[31:16]) >>> 2);
    end
    return value;
  endfunction

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst <= 1'b1;
    ph_valid <= 1'b0;
    host_req_valid <= 1'b0;
    reset_epoch++;
    next_sym = 0;
    repeat (cycles) @(negedge clk);
    rst <= 1'b0;
  endtask

  task automatic preload(int profiles);
    $display("storage_tb: preload %0d profiles by idle host writes", profiles);
    for (int table_profile = 0; table_profile < profiles; table_profile++) begin
      for (int slot = 0; slot < 64; slot++) begin
        host_write(10'(64 * table_profile + slot), random_kernel(slot / 4), 3);
      end
    end
  endtask

  task automatic read_all_idle(int profiles);
    logic [31:0] data;
    $display("storage_tb: read back %0d profiles on the idle port", profiles);
    for (int table_profile = 0; table_profile < profiles; table_profile++) begin
      for (int slot = 0; slot < 64; slot++) begin
        host_read(10'(64 * table_profile + slot), 3, data);
      end
    end
  endtask

  // Random host traffic beside the symbols
  task automatic host_traffic(int read_percent, int limit, bit same_profile);
    logic [31:0] data;
    while (traffic_on) begin
      logic [9:0] address;
      address[5:0] = 6'($urandom);
      address[9:6] = same_profile ? 4'(profile) : 4'($urandom);
      repeat ($urandom_range(5, 0)) @(negedge clk);
      if ($urandom_range(99, 0) < read_percent) begin
        host_read(address, limit, data);
      end else begin
        host_write(address, random_kernel(int'(address[5:2])), limit);
      end
    end
  endtask

  task automatic traffic_with_host(int symbols, int read_percent, int limit, bit same_profile);
    traffic_on = 1'b1;
    fork
      begin
        run_symbols(symbols);
        traffic_on = 1'b0;
      end
      host_traffic(read_percent, limit, same_profile);
    join
  endtask

  // Tests

  task automatic test_idle();
    logic [31:0] data;
    preload(16);
    read_all_idle(16);
    $display("storage_tb: absent slots read 0 and ignore writes");
    for (int unit = 0; unit < 8; unit++) begin
      if (!unit_present(unit)) begin
        host_write(10'(64 * 3 + 4 * unit + 1), 32'h1234_5678, 3);
        host_read(10'(64 * 3 + 4 * unit + 1), 3, data);
      end
    end
  endtask

  task automatic test_traffic();
    preload(16);
    $display("storage_tb: host writes at every phase offset under line-rate traffic");
    profile = 2;
    freeze = 1'b1;
    gap_max = 0;
    traffic_with_host(400, 0, 12, 1'b1);
    $display("storage_tb: host reads of all 16 profiles under line-rate traffic");
    traffic_with_host(600, 100, 16, 1'b0);
    $display("storage_tb: mixed host traffic with gaps between symbols");
    gap_max = 6;
    traffic_with_host(400, 50, 40, 1'b0);
    idle_cycles(8);
    read_all_idle(1);
  endtask

  task automatic test_update();
    preload(16);
    $display("storage_tb: update cycle at line rate, steps 3 and 5");
    profile = 1;
    freeze = 1'b0;
    gap_max = 0;
    mu_linear <= 4'd3;
    mu_nonlinear <= 4'd5;
    run_symbols(120);
    $display("storage_tb: large errors and step 0 to reach saturation");
    idle_cycles(30);
    error_bits = 15;
    mu_linear <= 4'd0;
    mu_nonlinear <= 4'd0;
    run_symbols(60);
    idle_cycles(30);
    error_bits = 12;
    mu_linear <= 4'd6;
    mu_nonlinear <= 4'd2;
    $display("storage_tb: host traffic during updates");
    traffic_with_host(600, 50, 40, 1'b1);
    $display("storage_tb: gaps between symbols pair errors with their own regressors");
    gap_max = 9;
    error_delay = 27;
    traffic_with_host(400, 40, 60, 1'b1);
    $display("storage_tb: profile change restarts the hold-off");
    gap_max = 0;
    profile = 4;
    error_delay = 3;
    run_symbols(40);
    profile = 5;
    run_symbols(10);
    profile = 4;
    run_symbols(30);
    $display("storage_tb: freeze stops updates at the next symbol");
    freeze = 1'b1;
    run_symbols(20);
    freeze = 1'b0;
    traffic_with_host(200, 50, 40, 1'b0);
    idle_cycles(8);
    read_all_idle(16);
  endtask

  task automatic test_reset();
    preload(16);
    $display("storage_tb: core reset in mid-traffic keeps the SRAM contents");
    profile = 6;
    freeze = 1'b0;
    mu_linear <= 4'd4;
    mu_nonlinear <= 4'd4;
    traffic_on = 1'b1;
    fork
      run_symbols(200);
      host_traffic(50, 40, 1'b1);
      repeat (150 + $urandom_range(3, 0)) @(negedge clk);
    join_any
    disable fork;
    traffic_on = 1'b0;
    apply_reset(3);
    host_req_valid <= 1'b0;
    err_valid <= 1'b0;
    $display("storage_tb: host access in the first cycle after reset");
    host_req_valid <= 1'b1;
    host_req_write <= 1'b0;
    host_req_addr <= 10'(64 * 6 + 9);
    host_next_limit = 3;
    do begin
      @(negedge clk);
    end while (!host_resp_valid);
    host_req_valid <= 1'b0;
    read_all_idle(16);
    $display("storage_tb: traffic after reset, updates held off for %0d symbols", H);
    traffic_with_host(120, 50, 40, 1'b1);
    $display("storage_tb: reset with the inputs idle");
    apply_reset(5);
    host_write(10'(64 * 6 + 40), 32'h0abc_0def, 3);
    traffic_with_host(60, 50, 40, 1'b1);
  endtask

  // Expected to fail: the symbols overlap, so bank K(n mod 8) writes back word
  // {profile, 0} in the cycle in which the next symbol reads it.
  task automatic test_collision();
    preload(1);
    profile = 0;
    freeze = 1'b0;
    mu_linear <= 4'd4;
    mu_nonlinear <= 4'd4;
    run_symbols(20);
    $display("storage_tb: overlapping symbols, the SRAM model must flag one collision");
    monitor_on = 1'b0;
    for (int phase = 0; phase < 3; phase++) begin
      @(negedge clk);
      ph_valid <= 1'b1;
      ph_phase <= phase == 2 ? 2'd0 : 2'(phase);
      ph_sym <= phase == 2 ? 4'(next_sym + 1) : 4'(next_sym);
      ph_profile <= 4'(profile);
      ph_freeze <= 1'b0;
    end
    idle_cycles(10);
  endtask

  function automatic void report_counts();
    $display("storage_tb: %0d checks, %0d update writes, %0d host writes, %0d host reads", checks, update_write_count, host_write_count, host_read_count);
    $display("storage_tb: host writes requested in phase 0..3 and idle: %0d %0d %0d %0d %0d", write_offset_count[0], write_offset_count[1], write_offset_count[2], write_offset_count[3], write_offset_count[4]);
    $display("storage_tb: %0d cycles of writes delayed by a filter read, %0d by an update", filter_delay_count, window_wait_count);
    $display("storage_tb: %0d reads in a phase-0 slot, %0d on the idle port, %0d saturated parts", slot_read_count, idle_read_count, saturation_count);
  endfunction

  task automatic require(bit condition, string message);
    if (!condition) begin
      fail($sformatf("not exercised: %s", message));
    end
  endtask

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    $display("storage_tb: test %s, LINEAR_TAPS %0d", test_name, T);
    apply_reset(4);
    case (test_name)
      "idle": begin
        test_idle();
        require(idle_read_count == 16 * 4 * (8 + T), "idle reads of every present slot");
      end
      "traffic": begin
        test_traffic();
        for (int offset = 0; offset < 4; offset++) begin
          require(write_offset_count[offset] > 0, $sformatf("host write requested in phase %0d", offset));
        end
        require(filter_delay_count > 0, "host write delayed by a filter read");
        require(slot_read_count > 0, "host read in a phase-0 slot");
      end
      "update": begin
        test_update();
        require(update_write_count > 1000, "update writes");
        for (int bank = 0; bank < 8; bank++) begin
          require(bank_update_count[bank] > 0, $sformatf("update writes of kernel SRAM %0d", bank));
        end
        require(window_wait_count > 0, "host write waiting for an update");
        require(saturation_count > 0, "saturated update");
        require(slot_read_count > 0, "host read in a phase-0 slot");
      end
      "reset": begin
        test_reset();
        require(update_write_count > 0, "update writes");
      end
      "collision": begin
        test_collision();
      end
      default: begin
        $error("storage_tb: unknown test %s", test_name);
      end
    endcase
    idle_cycles(6);
    report_counts();
    if (test_name == "collision") begin
      $display("storage_tb: end of the overlapping schedule, which must have failed in the SRAM model");
    end else if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
