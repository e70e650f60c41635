// Host block unit bench

module host_tb;

  // Clocks, asynchronous with a slow phase drift
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #0.173;
    forever #0.5 core_clk = !core_clk;
  end

  initial begin
    #0.41;
    forever #1.251 hclk = !hclk;
  end

  // Faults that each check must catch
  string fault = "none";
  int    seed = 1;

  // Resets
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst;
  logic fabric_rst;
  logic fabric_rst_early;

  seille_eq_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst       (core_rst),
    .rst_early ()
  );

  seille_eq_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (1'b0),
    .rst       (fabric_rst),
    .rst_early (fabric_rst_early)
  );

  // AHB bus
  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 32'd0;
  logic [31:0] dut_hrdata;
  logic        dut_hreadyout;
  logic        dut_hresp;
  logic [31:0] slave_hrdata;
  logic        slave_hreadyout;
  logic        slave_hresp;
  logic [31:0] bus_hrdata;
  logic        bus_hreadyout;
  logic        bus_hresp;

  // Bus with other slaves, whose data-phase select hresetn clears
  bit          shared_bus = 1'b0;
  logic        slave_data = 1'b0;

  // Core side
  logic         drop_pulse = 1'b0;
  logic         drop_on_write = 1'b0;
  logic         drop_input;
  logic         accept_pulse = 1'b0;
  logic         adapting = 1'b0;
  logic [3:0]   ctrl_profile;
  logic         ctrl_freeze;
  logic [111:0] profile_table;
  logic [3:0]   mu_linear;
  logic [3:0]   mu_nonlinear;
  logic         host_req_valid;
  logic         host_req_write;
  logic [9:0]   host_req_addr;
  logic [31:0]  host_req_wdata;
  logic         host_resp_valid = 1'b0;
  logic [31:0]  host_resp_rdata = 32'd0;

  seille_eq_host #(
    .LINEAR_TAPS (7)
  ) dut (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .hclk            (hclk),
    .fabric_rst      (fabric_rst),
    .fabric_rst_early (fabric_rst_early),
    .scan_en         (1'b0),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (bus_hreadyout),
    .hrdata          (dut_hrdata),
    .hreadyout       (dut_hreadyout),
    .hresp           (dut_hresp),
    .drop_pulse      (drop_input),
    .accept_pulse    (accept_pulse),
    .ctrl_profile    (ctrl_profile),
    .ctrl_freeze     (ctrl_freeze),
    .profile_table   (profile_table),
    .mu_linear       (mu_linear),
    .mu_nonlinear    (mu_nonlinear),
    .adapting        (adapting),
    .host_req_valid  (host_req_valid),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_wdata  (host_req_wdata),
    .host_resp_valid (host_resp_valid),
    .host_resp_rdata (host_resp_rdata)
  );

  // Raise a drop exactly in the cycle of a STATUS write when asked
  assign drop_input = drop_pulse || (drop_on_write && dut.u_control.register_write && dut.u_control.select_status);

  // Slave as the master sees it, spoiled on purpose by some faults
  assign slave_hrdata = dut_hrdata ^ ((fault == "rdata") ? 32'h0000_0100 : 32'h0);
  assign slave_hresp = (fault == "error_tail" && dut_hreadyout) ? 1'b0
                     : (fault == "reset_quiet" && !hresetn) ? 1'b1
                     : (fault == "unknown" && !hresetn) ? 1'bx
                     : dut_hresp;
  assign slave_hreadyout = (fault == "error_shape" && dut_hresp) ? 1'b1
                         : (fault == "reset_ready" && !hresetn) ? 1'b0
                         : dut_hreadyout;

  // Select the data phase, or the default slave on a shared bus
  // The default slave is ready and OKAY, as it only ever sees IDLE.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      slave_data <= 1'b0;
    end else if (bus_hreadyout) begin
      slave_data <= hsel;
    end
  end

  assign bus_hrdata = (shared_bus && !slave_data) ? 32'd0 : slave_hrdata;
  assign bus_hresp = (shared_bus && !slave_data) ? 1'b0 : slave_hresp;
  assign bus_hreadyout = (shared_bus && !slave_data) ? 1'b1 : slave_hreadyout;

  // Failure reporting
  int failures = 0;

  // What the run reached
  int count_okay = 0;
  int count_illegal = 0;
  int count_quiet = 0;
  int count_reset_error = 0;
  int count_lost = 0;
  int count_first = 0;
  int count_shared_first = 0;
  int count_cut_kept = 0;
  int count_cut_written = 0;
  int register_waits_min = 1000;
  int register_waits_max = 0;

  function automatic void fail(string message);
    failures++;
    $display("%0.1f ns: FAIL %s", $realtime, message);
  endfunction

  // Transfers and results
  typedef struct {
    int          id;
    logic        selected;
    logic [1:0]  trans;
    logic        write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    realtime     issued;
    bit          first_after_reset;
    bit          core_half_in_reset;
  } transfer_t;

  typedef struct {
    transfer_t   request;
    bit          error;
    bit          lost;
    logic [31:0] rdata;
    int          waits;
    realtime     completed;
  } result_t;

  transfer_t request_queue[$];
  result_t   result_by_id[int];
  int        next_id = 1;

  // Reset bookkeeping
  realtime core_reset_time = -1.0e9;
  realtime fabric_reset_time = -1.0e9;
  bit      window_open = 1'b1;
  realtime window_closed_time = 0.0;
  realtime arm_time = -1.0e9;

  // Register model
  logic        model_freeze;
  logic [3:0]  model_profile;
  logic [3:0]  model_mu_linear;
  logic [3:0]  model_mu_nonlinear;
  logic [6:0]  model_table [16];
  bit          model_drop;
  bit          uncertain [64];
  logic [31:0] uncertain_value [64];
  int          symbols_count = 0;
  int          drop_pulses = 0;

  localparam logic [3:0] RESET_SHIFT [8] = '{4'd12, 4'd11, 4'd10, 4'd10, 4'd9, 4'd9, 4'd8, 4'd8};

  function automatic void model_reset();
    model_freeze = 1'b1;
    model_profile = 4'd0;
    model_mu_linear = 4'hF;
    model_mu_nonlinear = 4'hF;
    for (int p = 0; p < 16; p++) begin
      model_table[p] = {RESET_SHIFT[p % 8], 3'(p % 8)};
    end
    model_drop = 1'b0;
    for (int w = 0; w < 64; w++) begin
      uncertain[w] = 1'b0;
    end
  endfunction

  function automatic logic [31:0] model_read(int word);
    case (word)
      0: return 32'h5E1E_0107;
      1: return {24'd0, model_profile, 3'd0, model_freeze};
      2: return {20'd0, model_mu_nonlinear, 4'd0, model_mu_linear};
      3: return {30'd0, adapting, model_drop};
      default: return {20'd0, model_table[word - 16][6:3], 5'd0, model_table[word - 16][2:0]};
    endcase
  endfunction

  function automatic void model_write(int word, logic [31:0] data);
    case (word)
      1: begin
        model_freeze = data[0];
        model_profile = data[7:4];
      end
      2: begin
        model_mu_linear = data[3:0];
        model_mu_nonlinear = data[11:8];
      end
      3: begin
        if (data[0]) begin
          model_drop = 1'b0;
        end
      end
      default: begin
        if (word >= 16 && word < 32) begin
          model_table[word - 16] = {data[11:8], data[2:0]};
        end
      end
    endcase
    uncertain[word] = 1'b0;
  endfunction

  // Kernel store model
  logic [31:0] kernel_memory [1024];
  bit          tag_written [65536];
  logic [9:0]  tag_address [65536];
  bit          tag_issued [65536];
  int          next_tag = 1;
  int          storage_requests = 0;
  int          storage_writes = 0;
  bit          tag_refused [65536];

  // Address map
  function automatic bit is_register(logic [15:0] address);
    return address[15:8] == 8'h00 && (address[7:2] <= 6'd4 || address[7:6] == 2'b01);
  endfunction

  function automatic bit is_kernel(logic [15:0] address);
    return address[15:12] == 4'h1;
  endfunction

  function automatic bit is_legal(transfer_t t);
    return t.size == 3'b010 && t.address[1:0] == 2'b00 && (is_register(t.address) || is_kernel(t.address));
  endfunction

  function automatic bit is_active(transfer_t t);
    return t.selected && t.trans[1];
  endfunction

  // Read format of a register write
  function automatic logic [31:0] written_value(int word, logic [31:0] data);
    case (word)
      1: return {24'd0, data[7:4], 3'd0, data[0]};
      2: return {20'd0, data[11:8], 4'd0, data[3:0]};
      default: return {20'd0, data[11:8], 5'd0, data[2:0]};
    endcase
  endfunction

  function automatic bit is_setting(int word);
    return word == 1 || word == 2 || (word >= 16 && word < 32);
  endfunction

  // Judge every finished transfer
  function automatic void check_result(result_t r);
    transfer_t   t = r.request;
    int          word = int'(t.address[7:2]);
    int          kernel_index = int'(t.address[11:2]);
    bit          crossed_core;
    bit          crossed_fabric;
    logic [31:0] expected;

    crossed_core = t.issued < core_reset_time && r.completed >= core_reset_time;
    crossed_fabric = t.issued < fabric_reset_time && r.completed >= fabric_reset_time;

    if (t.first_after_reset) begin
      count_first++;
    end

    // Transfers dropped by the master's reset may or may not have acted
    if (r.lost) begin
      count_lost++;
      if (is_active(t) && is_legal(t) && t.write && is_register(t.address) && is_setting(word)) begin
        uncertain[word] = 1'b1;
        uncertain_value[word] = written_value(word, t.wdata);
      end
      return;
    end

    // Quiet transfers
    if (!is_active(t)) begin
      count_quiet++;
      if (r.error || r.waits != 0) begin
        fail($sformatf("transfer %0d: IDLE, BUSY or unselected got error %0d after %0d waits", t.id, r.error, r.waits));
      end
      return;
    end

    // Illegal transfers
    if (!is_legal(t)) begin
      count_illegal++;
      if (!r.error) begin
        fail($sformatf("transfer %0d: illegal access to %h size %0d answered OKAY", t.id, t.address, t.size));
      end
      return;
    end

    // Legal transfers answered ERROR
    if (r.error) begin
      count_reset_error++;
      if (!window_open && t.issued > window_closed_time) begin
        fail($sformatf("transfer %0d: legal access to %h answered ERROR outside a reset", t.id, t.address));
      end
      if (t.write && is_kernel(t.address) && !crossed_core && !crossed_fabric) begin
        if (tag_written[int'(t.wdata[31:16])]) begin
          fail($sformatf("transfer %0d: kernel write answered ERROR but was written", t.id));
        end
        tag_refused[int'(t.wdata[31:16])] = 1'b1;
      end
      return;
    end

    // The first access after a reset can never be ready
    if (t.first_after_reset) begin
      fail($sformatf("transfer %0d: access in the first cycle after a reset answered OKAY", t.id));
    end

    // Neither can one taken while the core half was in reset
    if (t.core_half_in_reset) begin
      fail($sformatf("transfer %0d: access taken while the core half was in reset answered OKAY", t.id));
    end

    count_okay++;

    // Close the reset window
    if (window_open && t.issued > core_reset_time && t.issued > fabric_reset_time) begin
      window_open = 1'b0;
      window_closed_time = r.completed;
    end

    // Kernel window
    if (is_kernel(t.address)) begin
      if (t.write) begin
        if (kernel_memory[kernel_index] !== t.wdata) begin
          fail($sformatf("transfer %0d: kernel write to %h answered OKAY but not stored", t.id, t.address));
        end
      end else if (r.rdata !== kernel_memory[kernel_index]) begin
        fail($sformatf("transfer %0d: kernel read of %h gave %h, stored %h", t.id, t.address, r.rdata, kernel_memory[kernel_index]));
      end
      return;
    end

    // Register access time
    if (!window_open) begin
      register_waits_min = r.waits < register_waits_min ? r.waits : register_waits_min;
      register_waits_max = r.waits > register_waits_max ? r.waits : register_waits_max;
    end

    // Register writes, which a core reset may have undone
    if (t.write) begin
      if (crossed_core) begin
        if (is_setting(word)) begin
          uncertain[word] = 1'b1;
          uncertain_value[word] = written_value(word, t.wdata);
        end
      end else begin
        model_write(word, t.wdata);
      end
      return;
    end

    // Register reads
    if (crossed_core) begin
      return;
    end
    if (word == 4) begin
      if (r.rdata < t.wdata || r.rdata > 32'(symbols_count)) begin
        fail($sformatf("transfer %0d: SYMBOLS read %0d outside %0d..%0d", t.id, r.rdata, t.wdata, symbols_count));
      end
      return;
    end
    expected = model_read(word);
    if (r.rdata === expected) begin
      uncertain[word] = 1'b0;
    end else if (uncertain[word] && r.rdata === uncertain_value[word]) begin
      model_write(word, r.rdata);
    end else begin
      fail($sformatf("transfer %0d: read of %h gave %h, expected %h", t.id, t.address, r.rdata, expected));
    end
  endfunction

  // Register outputs against the model
  function automatic void check_outputs();
    logic [6:0] entry;
    if (!uncertain[1] && ((ctrl_freeze ^ (fault == "outputs")) !== model_freeze || ctrl_profile !== model_profile)) begin
      fail($sformatf("CTRL outputs freeze %b profile %0d, expected %b %0d", ctrl_freeze ^ (fault == "outputs"), ctrl_profile, model_freeze, model_profile));
    end
    if (!uncertain[2] && ((mu_linear ^ {3'd0, fault == "outputs"}) !== model_mu_linear || mu_nonlinear !== model_mu_nonlinear)) begin
      fail($sformatf("STEP outputs %h %h, expected %h %h", mu_linear ^ {3'd0, fault == "outputs"}, mu_nonlinear, model_mu_linear, model_mu_nonlinear));
    end
    for (int p = 0; p < 16; p++) begin
      entry = profile_table[7*p +: 7] ^ ((fault == "outputs" && p == 5) ? 7'h08 : 7'h00);
      if (!uncertain[16 + p] && entry !== model_table[p]) begin
        fail($sformatf("profile table entry %0d is %h, expected %h", p, entry, model_table[p]));
      end
    end
  endfunction

  // Pipelined AHB-Lite master, reset with hresetn like any master on the bus
  transfer_t address_phase;
  transfer_t data_phase;
  bit        data_active = 1'b0;
  int        data_waits = 0;
  bit        fabric_released = 1'b0;
  bit        drive_at_release = 1'b0;
  logic [31:0] reset_wdata = 32'h8000_0000;

  function automatic transfer_t idle_transfer();
    transfer_t t;
    t.id = 0;
    t.selected = 1'b0;
    t.trans = 2'b00;
    t.write = 1'b0;
    t.address = 16'd0;
    t.size = 3'b010;
    t.wdata = 32'd0;
    t.issued = $realtime;
    t.first_after_reset = 1'b0;
    t.core_half_in_reset = 1'b0;
    return t;
  endfunction

  function automatic void finish_transfer(transfer_t t, bit error, bit lost, logic [31:0] rdata, int waits);
    result_t r;
    r.request = t;
    r.error = error;
    r.lost = lost;
    r.rdata = rdata;
    r.waits = waits;
    r.completed = $realtime;
    if (t.id != 0) begin
      check_result(r);
      result_by_id[t.id] = r;
    end
  endfunction

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      if (data_active) begin
        finish_transfer(data_phase, 1'b0, 1'b1, 32'd0, data_waits);
      end
      if (address_phase.id != 0) begin
        finish_transfer(address_phase, 1'b0, 1'b1, 32'd0, 0);
      end
      data_active = 1'b0;
      address_phase = idle_transfer();
      hsel <= 1'b0;
      htrans <= 2'b00;
      if (shared_bus) begin
        hwdata <= reset_wdata;
      end
      fabric_released = 1'b0;
    end else begin
      if (bus_hreadyout) begin
        if (data_active) begin
          finish_transfer(data_phase, bus_hresp, 1'b0, bus_hrdata, data_waits);
        end
        data_phase = address_phase;
        data_phase.core_half_in_reset = dut.u_slave.accept && dut.u_bridge_core.bridge_rst;
        data_active = address_phase.id != 0;
        data_waits = 0;
        if (request_queue.size() > 0) begin
          address_phase = request_queue.pop_front();
          address_phase.issued = $realtime;
          if (!address_phase.write && address_phase.address == 16'h0010) begin
            address_phase.wdata = 32'(symbols_count);
          end
          address_phase.first_after_reset = !fabric_released || ($realtime - arm_time < 2.6);
        end else begin
          address_phase = idle_transfer();
        end
        address_phase.first_after_reset = address_phase.first_after_reset && is_active(address_phase) && is_legal(address_phase);
        hsel <= address_phase.selected || fault == "quiet";
        haddr <= address_phase.address;
        htrans <= address_phase.trans;
        hwrite <= address_phase.write;
        hsize <= address_phase.size;
        hwdata <= (shared_bus && !(data_active && data_phase.write)) ? reset_wdata : data_phase.wdata;
      end else begin
        data_waits++;
      end
      fabric_released = 1'b1;
    end
  end

  // Put the first address phase on the bus as hresetn rises, when asked
  always @(posedge hresetn) begin
    if (shared_bus && drive_at_release && request_queue.size() > 0) begin
      address_phase = request_queue.pop_front();
      address_phase.issued = $realtime;
      address_phase.first_after_reset = is_active(address_phase) && is_legal(address_phase);
      hsel <= address_phase.selected;
      haddr <= address_phase.address;
      htrans <= address_phase.trans;
      hwrite <= address_phase.write;
      hsize <= address_phase.size;
      fabric_released = 1'b1;
    end
  end

  // Transfer protocol checks
  logic    last_hresp = 1'b0;
  logic    last_hreadyout = 1'b1;
  int      reset_edges = 0;
  bit      reset_seen = 1'b0;
  bit      reset_fell = 1'b0;

  always @(negedge hresetn) begin
    reset_fell = 1'b1;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_edges++;
      reset_seen = reset_seen || reset_edges > 1;
    end else begin
      reset_edges = 0;
    end

    // Stay ready through a reset, from the fourth edge on
    if (reset_edges > 4 && bus_hreadyout !== 1'b1) begin
      fail("hreadyout low while hresetn is low");
    end
    if (reset_edges > 5 && bus_hresp !== 1'b0) begin
      fail("hresp high while hresetn is low");
    end

    // Never drive X once reset has acted
    if (reset_seen && (^{bus_hreadyout, bus_hresp}) === 1'bx) begin
      fail("hreadyout or hresp unknown");
    end

    // Two-cycle ERROR, unless the master's reset dropped the first cycle
    if (hresetn && !reset_fell) begin
      if (last_hresp && !last_hreadyout && !(bus_hresp && bus_hreadyout)) begin
        fail("ERROR not completed in its second cycle");
      end
      if (bus_hresp && bus_hreadyout && !(last_hresp && !last_hreadyout)) begin
        fail("ERROR ended without its first cycle");
      end
    end
    last_hresp = bus_hresp;
    last_hreadyout = bus_hreadyout;
    reset_fell = 1'b0;
  end

  // Slave response from the fall of hresetn
  // From the first edge after the fall the slave must be ready and OKAY, but
  // for the refusal of an address phase and the second cycle of an ERROR, up
  // to the first address phase after the rise or until the bridge is ready.
  // An address phase taken in the first cycle of an ERROR is refused too,
  // because the reset of the interconnect has dropped that ERROR.
  bit   rule_window = 1'b0;
  bit   rule_closing = 1'b0;
  int   rule_edges = 0;
  bit   rule_check = 1'b0;
  logic rule_ready;
  logic rule_resp;

  always @(negedge hresetn) begin
    rule_window = 1'b1;
    rule_closing = 1'b0;
    rule_edges = 0;
  end

  always @(posedge hclk) begin
    bit error_first;
    bit taken;
    error_first = !dut_hreadyout && dut_hresp;
    taken = hsel && htrans[1] && bus_hreadyout;
    rule_check = 1'b0;
    if (rule_window && hresetn) begin
      rule_edges++;
    end
    if (rule_window && ((rule_closing && !error_first) || (hresetn && rule_edges > 4 && !dut.u_slave.bridge_rst))) begin
      rule_window = 1'b0;
    end
    if (rule_window) begin
      rule_check = 1'b1;
      if (taken) begin
        rule_ready = 1'b0;
        rule_resp = 1'b1;
        rule_closing = rule_closing || hresetn;
      end else if (error_first) begin
        rule_ready = 1'b1;
        rule_resp = 1'b1;
      end else begin
        rule_ready = 1'b1;
        rule_resp = 1'b0;
      end
    end
  end

  always @(negedge hclk) begin
    if (rule_check && (dut_hreadyout !== rule_ready || dut_hresp !== rule_resp)) begin
      fail($sformatf("slave hreadyout %b hresp %b after the fall of hresetn, expected %b %b", dut_hreadyout, dut_hresp, rule_ready, rule_resp));
    end
    rule_check = 1'b0;
  end

  // Reset length, core (0) and fabric (1)
  // The logic is in reset on an edge exactly when its reset input was low at
  // some time between the fourth and the second edge before it. A reset thus
  // acts from the third edge after the fall to the fourth after the rise, and
  // a pulse within a cycle or a reset that falls again before it has ended
  // needs no case of its own. No synchronizer resolves late in simulation, so
  // the check is exact. An input change at the instant of an edge can be
  // taken on either side of it, so the edges that depend on one are not judged.
  string   reset_name [2] = '{"core", "fabric"};
  string   reset_clock [2] = '{"core_clk", "hclk"};
  string   reset_input [2] = '{"core_rst_n", "hresetn"};
  bit      reset_low_seen [2] = '{1'b1, 1'b1};
  bit      reset_low_window [2][2] = '{'{1'b1, 1'b1}, '{1'b1, 1'b1}};
  bit      reset_low_oldest [2] = '{1'b1, 1'b1};
  bit      reset_change_at_edge [2][5];
  realtime reset_edge_time [2] = '{-1.0, -1.0};
  realtime reset_change_time [2] = '{-1.0, -1.0};
  int      reset_edge_count [2];
  int      reset_fall_edge [2];
  int      reset_rise_edge [2];
  int      count_short_pulses [2];
  int      count_early_falls [2];
  int      count_reset_edges [2];
  int      count_skipped_edges [2];

  // Record a change of a reset input
  function automatic void reset_input_change(int domain, logic level);
    reset_change_time[domain] = $realtime;
    if ($realtime == reset_edge_time[domain]) begin
      reset_change_at_edge[domain][0] = 1'b1;
    end
    if (!level) begin
      reset_low_seen[domain] = 1'b1;
      reset_fall_edge[domain] = reset_edge_count[domain];
      if (reset_edge_count[domain] - reset_rise_edge[domain] < 4) begin
        count_early_falls[domain]++;
      end
    end else begin
      reset_rise_edge[domain] = reset_edge_count[domain];
      if (reset_rise_edge[domain] == reset_fall_edge[domain]) begin
        count_short_pulses[domain]++;
      end
    end
  endfunction

  // Judge the synchronized reset that the logic samples on an edge
  function automatic void reset_edge(int domain, logic level, logic synchronized);
    bit    started;
    bit    expected;
    bit    ambiguous;
    string state;
    reset_edge_count[domain]++;
    reset_edge_time[domain] = $realtime;
    for (int k = 4; k > 0; k--) begin
      reset_change_at_edge[domain][k] = reset_change_at_edge[domain][k - 1];
    end
    reset_change_at_edge[domain][0] = $realtime == reset_change_time[domain];

    // Judge from the fifth edge on, as the align flops have no reset value
    started = reset_edge_count[domain] > 4;
    expected = reset_low_oldest[domain] || reset_low_window[domain][1];
    ambiguous = reset_change_at_edge[domain][2] || reset_change_at_edge[domain][3] || reset_change_at_edge[domain][4];
    if (started && ambiguous) begin
      count_skipped_edges[domain]++;
    end else if (started && synchronized !== expected) begin
      state = (synchronized === 1'b1) ? "acting" : "missing";
      fail($sformatf("%s reset %s on the %s edge %0d after the fall of %s%s", reset_name[domain], state, reset_clock[domain],
                     reset_edge_count[domain] - reset_fall_edge[domain], reset_input[domain],
                     (reset_rise_edge[domain] < reset_fall_edge[domain]) ? ""
                     : $sformatf(" and %0d after its rise", reset_edge_count[domain] - reset_rise_edge[domain])));
    end else if (started && expected) begin
      count_reset_edges[domain]++;
    end

    // Shift the intervals between edges
    reset_low_oldest[domain] = reset_low_window[domain][1];
    reset_low_window[domain][1] = reset_low_window[domain][0];
    reset_low_window[domain][0] = reset_low_seen[domain];
    reset_low_seen[domain] = !level;
  endfunction

  always @(core_rst_n) begin
    reset_input_change(0, core_rst_n);
  end

  always @(hresetn) begin
    reset_input_change(1, hresetn);
  end

  always @(posedge core_clk) begin
    reset_edge(0, core_rst_n, core_rst);
  end

  always @(posedge hclk) begin
    reset_edge(1, hresetn, fabric_rst);
  end

  // Slave read data held between responses
  // The slave loads hrdata only on an edge where it waits on an access
  // (hreadyout 0, hresp 0) and the bridge delivers the response, for a write
  // as for a read, and clears it on an edge in fabric_rst. The ports need
  // hrdata only in the last cycle of a read, so this is checked inside.
  bit          hold_armed = 1'b0;
  bit          hold_check = 1'b0;
  bit          hold_response;
  bit          hold_reset;
  logic [31:0] hold_before;
  logic [31:0] hold_rdata;
  int          count_held_waits = 0;
  int          count_loads = 0;

  always @(posedge hclk) begin
    hold_check = hold_armed;
    hold_response = !dut_hreadyout && !dut_hresp && dut.u_bridge_fabric.response;
    hold_reset = fabric_rst;
    hold_before = dut_hrdata;
    hold_rdata = dut.u_bridge_core.response_rdata;
    if (!dut_hreadyout && !dut_hresp && !dut.u_bridge_fabric.response && !fabric_rst && hold_rdata !== hold_before) begin
      count_held_waits++;
    end
    hold_armed = hold_armed || fabric_rst;
  end

  always @(negedge hclk) begin
    if (hold_check && hold_reset && dut_hrdata !== 32'd0) begin
      fail($sformatf("hrdata %h in fabric_rst, not cleared", dut_hrdata));
    end else if (hold_check && hold_response && dut_hrdata !== hold_rdata) begin
      fail($sformatf("hrdata %h on a response edge, response data %h", dut_hrdata, hold_rdata));
    end else if (hold_check && !hold_reset && !hold_response && dut_hrdata !== hold_before) begin
      fail($sformatf("hrdata changed from %h to %h without a response or fabric_rst", hold_before, dut_hrdata));
    end else if (hold_check && hold_response && dut_hrdata !== hold_before) begin
      count_loads++;
    end
    hold_check = 1'b0;
  end

  // Storage model with a random answer time
  int         storage_delay = 0;
  bit         storage_active = 1'b0;
  int         tag;
  logic [9:0] expected_address;

  always @(posedge core_clk) begin
    host_resp_valid <= 1'b0;
    if (core_rst) begin
      storage_active = 1'b0;
    end else if (host_resp_valid) begin
      storage_active = 1'b0;
    end else if (host_req_valid && !storage_active) begin
      storage_active = 1'b1;
      storage_delay = $urandom_range(0, 12);
      storage_requests++;
      if (host_req_write) begin
        tag = int'(host_req_wdata[31:16]);
        expected_address = tag_address[tag] ^ ((fault == "kernel_address") ? 10'h001 : 10'h000);
        if (!tag_issued[tag]) begin
          fail($sformatf("kernel write with tag %0d that was never issued, data %h address %h", tag, host_req_wdata, host_req_addr));
        end else if (tag_written[tag]) begin
          fail($sformatf("kernel write with tag %0d replayed", tag));
        end else if (host_req_addr !== expected_address) begin
          fail($sformatf("kernel write with tag %0d to %h, issued to %h", tag, host_req_addr, expected_address));
        end
      end
    end else if (storage_active && storage_delay > 0) begin
      storage_delay--;
    end else if (storage_active) begin
      host_resp_valid <= 1'b1;
      host_resp_rdata <= kernel_memory[host_req_addr];
      if (host_req_write) begin
        storage_writes++;
        if (tag_refused[int'(host_req_wdata[31:16])]) begin
          fail($sformatf("kernel write with tag %0d written after it answered ERROR", int'(host_req_wdata[31:16])));
        end
      end
      if (host_req_write && !(fault == "kernel_store" && storage_writes == 5)) begin
        kernel_memory[host_req_addr] = host_req_wdata;
        tag_written[int'(host_req_wdata[31:16])] = 1'b1;
      end
    end
  end

  // Symbol and drop pulses
  bit symbols_running = 1'b0;
  int symbol_gap = 0;

  always @(posedge core_clk) begin
    accept_pulse <= 1'b0;
    if (symbols_running && !core_rst) begin
      if (symbol_gap == 0) begin
        accept_pulse <= 1'b1;
        symbol_gap = $urandom_range(3, 9);
      end else begin
        symbol_gap--;
      end
    end
    if (accept_pulse && !core_rst) begin
      if (!(fault == "symbols" && symbols_count % 5 == 3)) begin
        symbols_count++;
      end
    end
    if (core_rst) begin
      symbols_count = 0;
    end
  end

  always @(posedge core_clk) begin
    if (drop_input && !core_rst) begin
      drop_pulses++;
      model_drop = 1'b1;
    end
  end

  // Model reset at each core reset
  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    window_open = 1'b1;
    model_reset();
  end

  always @(negedge hresetn) begin
    fabric_reset_time = $realtime;
    window_open = 1'b1;
  end

  // Stimulus tasks
  function automatic transfer_t make_transfer(bit write, logic [15:0] address, logic [31:0] wdata);
    transfer_t t = idle_transfer();
    t.id = next_id++;
    t.selected = 1'b1;
    t.trans = 2'b10;
    t.write = write;
    t.address = address;
    t.wdata = wdata;
    if (write && is_kernel(address)) begin
      while (tag_issued[next_tag]) begin
        next_tag++;
      end
      t.wdata[31:16] = 16'(next_tag);
      tag_issued[next_tag] = !(fault == "tag" && next_tag == 7);
      tag_address[next_tag] = address[11:2];
      next_tag++;
    end
    return t;
  endfunction

  task automatic wait_for(int id, output result_t r);
    int cycles = 0;
    while (!result_by_id.exists(id)) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("transfer %0d never finished", id));
        $display("BENCH FAIL");
        $finish;
      end
    end
    r = result_by_id[id];
  endtask

  task automatic issue(transfer_t t);
    request_queue.push_back(t);
  endtask

  task automatic access(bit write, logic [15:0] address, logic [31:0] wdata, output result_t r);
    transfer_t t = make_transfer(write, address, wdata);
    issue(t);
    wait_for(t.id, r);
  endtask

  // Retry until the bridge answers again
  task automatic wait_ready();
    result_t r;
    int tries = 0;
    do begin
      access(1'b0, 16'h0000, 32'd0, r);
      tries++;
      if (tries > 200) begin
        fail("bridge never became ready");
        $display("BENCH FAIL");
        $finish;
      end
    end while (r.error || r.lost);
  endtask

  task automatic read_all_registers();
    result_t r;
    logic [15:0] offsets [$] = '{16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010};
    for (int p = 0; p < 16; p++) begin
      offsets.push_back(16'h0040 + 16'(4 * p));
    end
    foreach (offsets[i]) begin
      access(1'b0, offsets[i], 32'd0, r);
    end
    check_outputs();
  endtask

  function automatic logic [15:0] random_register();
    int pick = $urandom_range(0, 19);
    if (pick < 4) begin
      return 16'(4 * pick + 4);
    end
    return 16'h0040 + 16'(4 * (pick - 4));
  endfunction

  function automatic logic [15:0] random_kernel();
    return 16'h1000 + 16'($urandom_range(0, 1023) * 4);
  endfunction

  // Random legal traffic, back to back
  task automatic traffic(int count, bit wait_all);
    transfer_t t;
    int ids [$];
    result_t r;
    for (int i = 0; i < count; i++) begin
      bit write = $urandom_range(0, 1);
      logic [15:0] address = $urandom_range(0, 1) ? random_kernel() : random_register();
      if (address == 16'h000C) begin
        address = 16'h0008;
      end
      t = make_transfer(write, address, $urandom());
      issue(t);
      ids.push_back(t.id);
    end
    if (wait_all) begin
      foreach (ids[i]) begin
        wait_for(ids[i], r);
      end
    end
  endtask

  // Test: reset values
  task automatic test_reset_values();
    $display("%0.1f ns: reset values", $realtime);
    read_all_registers();
  endtask

  // Test: register access
  task automatic test_registers();
    result_t r;
    $display("%0.1f ns: register writes and reads", $realtime);
    for (int i = 0; i < 60; i++) begin
      access(1'b1, random_register(), $urandom(), r);
      if ($urandom_range(0, 1)) begin
        access(1'b0, random_register(), 32'd0, r);
      end
    end
    access(1'b1, 16'h0000, 32'hFFFF_FFFF, r);
    access(1'b1, 16'h0010, 32'hFFFF_FFFF, r);
    access(1'b1, 16'h000C, 32'hFFFF_FFFE, r);
    read_all_registers();
  endtask

  // Test: responses other than OKAY
  task automatic test_responses();
    transfer_t t;
    int ids [$];
    result_t r;
    logic [15:0] unmapped [$] = '{16'h0014, 16'h0018, 16'h003C, 16'h0080, 16'h00FC, 16'h0100, 16'h0FFC, 16'h2000, 16'h8040, 16'hF000, 16'h0140, 16'h1000 ^ 16'h4000};
    $display("%0.1f ns: ERROR, IDLE, BUSY and unselected transfers", $realtime);
    for (int s = 0; s < 8; s++) begin
      t = make_transfer($urandom_range(0, 1), 16'h0004, 32'h1);
      t.size = 3'(s);
      issue(t);
      ids.push_back(t.id);
    end
    for (int a = 1; a < 4; a++) begin
      t = make_transfer($urandom_range(0, 1), 16'h0040 + 16'(a), 32'h1);
      issue(t);
      ids.push_back(t.id);
      t = make_transfer($urandom_range(0, 1), 16'h1104 + 16'(a), 32'h1);
      issue(t);
      ids.push_back(t.id);
    end
    foreach (unmapped[i]) begin
      t = make_transfer($urandom_range(0, 1), unmapped[i], 32'h3);
      issue(t);
      ids.push_back(t.id);
      t = make_transfer(1'b0, random_register(), 32'h0);
      issue(t);
      ids.push_back(t.id);
    end
    for (int k = 0; k < 12; k++) begin
      t = make_transfer(1'b1, 16'h0004, 32'h55);
      case (k % 3)
        0: t.trans = 2'b00;
        1: t.trans = 2'b01;
        default: t.selected = 1'b0;
      endcase
      issue(t);
      ids.push_back(t.id);
      t = make_transfer($urandom_range(0, 1), random_kernel(), $urandom());
      t.trans = 2'b11;
      issue(t);
      ids.push_back(t.id);
    end
    foreach (ids[i]) begin
      wait_for(ids[i], r);
    end
    read_all_registers();
  endtask

  // Test: kernel window
  task automatic test_kernels();
    result_t r;
    $display("%0.1f ns: kernel window", $realtime);
    for (int i = 0; i < 40; i++) begin
      logic [15:0] address = random_kernel();
      access(1'b1, address, $urandom(), r);
      access(1'b0, address, 32'd0, r);
    end
    traffic(60, 1'b1);
  endtask

  // Test: status and symbol count
  task automatic test_status();
    result_t r;
    $display("%0.1f ns: STATUS and SYMBOLS", $realtime);
    access(1'b1, 16'h000C, 32'h1, r);
    access(1'b0, 16'h000C, 32'd0, r);
    if (fault != "drop") begin
      @(posedge core_clk);
      drop_pulse <= 1'b1;
      @(posedge core_clk);
      drop_pulse <= 1'b0;
    end else begin
      model_drop = 1'b1;
    end
    access(1'b0, 16'h000C, 32'd0, r);
    access(1'b1, 16'h000C, 32'h2, r);
    access(1'b0, 16'h000C, 32'd0, r);
    access(1'b1, 16'h000C, 32'h1, r);
    access(1'b0, 16'h000C, 32'd0, r);

    // A drop in the cycle of the clearing write stays set
    drop_on_write = 1'b1;
    access(1'b1, 16'h000C, 32'h1, r);
    drop_on_write = 1'b0;
    if (drop_pulses != 2) begin
      fail($sformatf("%0d drop pulses, expected 2", drop_pulses));
    end
    model_drop = 1'b1;
    access(1'b0, 16'h000C, 32'd0, r);
    access(1'b1, 16'h000C, 32'h1, r);
    access(1'b0, 16'h000C, 32'd0, r);

    adapting = 1'b1;
    access(1'b0, 16'h000C, 32'd0, r);
    adapting = 1'b0;
    access(1'b0, 16'h000C, 32'd0, r);

    symbols_running = 1'b1;
    for (int i = 0; i < 30; i++) begin
      access(1'b0, 16'h0010, 32'd0, r);
      access(1'b1, random_register(), $urandom(), r);
    end
  endtask

  // Test: one domain's reset in mid-traffic
  task automatic test_reset(bit core, bit odd, bit in_flight, bit short_pulse);
    result_t   r;
    int        count;
    transfer_t t;
    realtime   width;
    $display("%0.1f ns: %s reset, %s, after an %s count, %s", $realtime,
             core ? "core" : "fabric", short_pulse ? "shorter than one hclk period" : "long",
             odd ? "odd" : "even", in_flight ? "transfer in flight" : "bridge idle");

    // Bring the toggles to a known parity
    wait_ready();
    count = odd ? 2 * $urandom_range(2, 6) + 1 : 2 * $urandom_range(2, 6);
    traffic(count - 2, 1'b1);
    access(1'b1, random_kernel(), $urandom(), r);
    if (in_flight) begin
      t = make_transfer(1'b1, odd ? random_kernel() : 16'h0004, $urandom());
      issue(t);
      repeat ($urandom_range(2, 6)) @(posedge hclk);
    end

    // Keep the delay above zero, because the simulator passes a reset input
    // changed after a zero delay to the logic only on its next clock edge
    #($urandom_range(1, 2001) / 1000.0);

    // Pulse the reset and access in the first cycle after it
    width = short_pulse ? 0.7 : 20.0 + $urandom_range(0, 20000) / 1000.0;
    if (core) begin
      core_rst_n = 1'b0;
      #(width);
      if (!short_pulse) begin
        @(posedge hclk);
        #0.2;
      end
      core_rst_n = 1'b1;
    end else begin
      hresetn = 1'b0;
      #(width);
      hresetn = 1'b1;
    end
    if (request_queue.size() == 0 && data_active == 1'b0 && address_phase.id == 0) begin
      arm_time = $realtime;
    end
    issue(make_transfer(1'b1, $urandom_range(0, 1) ? random_kernel() : 16'h0004, $urandom()));

    // Keep the traffic going until the bridge answers again
    traffic(8, 1'b1);
    wait_ready();
    read_all_registers();
    traffic(10, 1'b1);
    read_all_registers();
  endtask

  // Wait for the edge at which the bus takes an address phase
  task automatic wait_taken(int id);
    do begin
      @(posedge hclk);
      #0.05;
    end while (!(data_active && data_phase.id == id) && !result_by_id.exists(id));
  endtask

  // Make a kernel write with the given data, its tag included
  function automatic transfer_t exact_kernel_write(logic [15:0] address, logic [31:0] data);
    transfer_t t = make_transfer(1'b0, address, data);
    t.write = 1'b1;
    tag_issued[int'(data[31:16])] = 1'b1;
    tag_address[int'(data[31:16])] = address[11:2];
    return t;
  endfunction

  // Test: a fabric reset over one access on a shared bus
  // The reset falls fall_offset after the edge that ends data cycle
  // fall_cycle - 1 (or the address phase), stays low across edges_low edges
  // and rises rise_offset after the last of them, or after the fall for a
  // pulse within one cycle. The first access after it reads ID or writes CTRL.
  task automatic reset_over_access(transfer_t cut, int fall_cycle, realtime fall_offset, int edges_low,
                                   realtime rise_offset, bit first_write, logic [31:0] junk, string label);
    result_t     r;
    result_t     first_result;
    transfer_t   first;
    logic [31:0] old_value;
    logic [31:0] ctrl_old;
    logic [31:0] new_value;
    int          word = int'(cut.address[7:2]);

    // Read what the cut access and the first access may change
    if (cut.write) begin
      access(1'b0, cut.address, 32'd0, r);
      old_value = r.rdata;
    end
    access(1'b0, 16'h0004, 32'd0, r);
    ctrl_old = r.rdata;
    reset_wdata = junk;

    // Pulse hresetn over the access
    issue(cut);
    wait_taken(cut.id);
    if (fall_cycle == 0) begin
      #(fall_offset - 0.05);
    end else begin
      repeat (fall_cycle) @(posedge hclk);
      #(fall_offset);
    end
    hresetn = 1'b0;
    first = make_transfer(first_write, first_write ? 16'h0004 : 16'h0000, (ctrl_old == 32'h0000_0031) ? 32'h0000_0030 : 32'h0000_0031);
    issue(first);
    if (edges_low > 0) begin
      repeat (edges_low) @(posedge hclk);
    end
    #(rise_offset);
    hresetn = 1'b1;

    // Judge the first access after the reset
    wait_for(cut.id, r);
    wait_for(first.id, first_result);
    count_shared_first++;
    if (!first_result.error) begin
      fail($sformatf("%s: first access after a fabric reset answered OKAY%s", label,
                     first_write ? "" : $sformatf(", data %h", first_result.rdata)));
    end else if (first_result.waits == 0) begin
      fail($sformatf("%s: first access after a fabric reset answered a one-cycle ERROR", label));
    end

    // Act on a refused write, as a slave that forwards it would
    if (fault == "first_write" && first_write && first_result.error) begin
      wait_ready();
      access(1'b1, 16'h0004, first.wdata, r);
    end

    // Judge what the accesses left behind
    wait_ready();
    if (first_write) begin
      access(1'b0, 16'h0004, 32'd0, r);
      if (r.rdata !== ctrl_old) begin
        fail($sformatf("%s: first access after a fabric reset took effect, CTRL %h, before %h", label, r.rdata, ctrl_old));
      end
    end
    if (cut.write) begin
      new_value = is_kernel(cut.address) ? cut.wdata : written_value(word, cut.wdata);
      access(1'b0, cut.address, 32'd0, r);
      if (r.rdata === old_value) begin
        count_cut_kept++;
      end else if (r.rdata === new_value) begin
        count_cut_written++;
      end else begin
        fail($sformatf("%s: write cut by a fabric reset left %h at %h, neither the old %h nor the written %h",
                       label, r.rdata, cut.address, old_value, new_value));
      end
    end
  endtask

  // Test: the cases that failed before, on a shared bus
  task automatic test_shared_cases();
    result_t   r;
    realtime   pulse_widths [4] = '{1.0, 0.4, 1.5, 2.0};
    $display("%0.1f ns: shared bus, fabric reset over a STEP read, low across one edge", $realtime);
    shared_bus = 1'b1;
    drive_at_release = 1'b1;
    wait_ready();
    reset_over_access(make_transfer(1'b0, 16'h0008, 32'd0), 5, 0.3, 1, 0.3, 1'b0, 32'h8001_0000, "STEP read, ID read after");
    reset_over_access(make_transfer(1'b0, 16'h0008, 32'd0), 5, 0.3, 1, 0.3, 1'b1, 32'h8001_0000, "STEP read, CTRL write after");

    $display("%0.1f ns: shared bus, fabric reset in the first cycle of a STEP read, low across three edges", $realtime);
    reset_over_access(make_transfer(1'b0, 16'h0008, 32'd0), 0, 0.3, 3, 0.3, 1'b0, 32'h8002_0000, "STEP read cut at once");

    $display("%0.1f ns: shared bus, kernel and PROFILE0 writes cut by a fabric reset", $realtime);
    kernel_memory[40] = 32'h03A9_F9EF;
    reset_over_access(exact_kernel_write(16'h10A0, 32'h081E_045D), 0, 0.3, 8, 0.3, 1'b0, 32'h7754_0A94, "kernel write cut in its first cycle");
    access(1'b1, 16'h0040, 32'h0000_0C00, r);
    reset_over_access(make_transfer(1'b1, 16'h0040, 32'h0000_0B05), 1, 0.3, 8, 0.3, 1'b0, 32'h7754_0A94, "PROFILE0 write cut in its second cycle");
    foreach (pulse_widths[i]) begin
      kernel_memory[40] = 32'h03A9_F9EF;
      reset_over_access(make_transfer(1'b1, 16'h10A0, 32'h0000_5A5A), 0, 0.3, 0, pulse_widths[i], 1'b0, 32'h7754_0A94,
                        $sformatf("kernel write cut by a pulse of %0.1f ns within one cycle", pulse_widths[i]));
    end
  endtask

  // Test: the fall of hresetn swept over waited accesses on a shared bus
  task automatic test_shared_sweep();
    string      kinds [4] = '{"STEP read", "PROFILE1 write", "kernel read", "kernel write"};
    realtime    fall_offsets [5] = '{0.3, 1.6, 2.2, 0.9, 0.3};
    int         edges [5] = '{0, 0, 1, 3, 8};
    realtime    rise_offsets [5] = '{0.8, 0.7, 0.4, 1.9, 0.3};
    transfer_t  cut;
    for (int kind = 0; kind < (fault == "shared_coverage" ? 1 : 4); kind++) begin
      $display("%0.1f ns: shared bus, fabric reset swept over a %s", $realtime, kinds[kind]);
      for (int cycle = 0; cycle < 12; cycle++) begin
        for (int w = 0; w < 5; w++) begin
          case (kind)
            0: cut = make_transfer(1'b0, 16'h0008, 32'd0);
            1: cut = make_transfer(1'b1, 16'h0044, $urandom());
            2: cut = make_transfer(1'b0, random_kernel(), 32'd0);
            default: cut = make_transfer(1'b1, random_kernel(), $urandom());
          endcase
          drive_at_release = ((cycle / 2 + w) % 2) == 0;
          reset_over_access(cut, cycle, fall_offsets[w], edges[w], rise_offsets[w], cycle[0], {1'b1, 31'($urandom())},
                            $sformatf("%s, fall in cycle %0d at %0.1f ns, low across %0d edges, address %s", kinds[kind],
                                      cycle, fall_offsets[w], edges[w], drive_at_release ? "at the rise" : "registered"));
        end
      end
    end
    shared_bus = 1'b0;
    drive_at_release = 1'b0;
  endtask

  // Test: the fall of hresetn swept over accesses answered ERROR
  task automatic test_shared_errors();
    realtime    fall_offsets [5] = '{0.3, 1.6, 2.2, 0.9, 0.3};
    int         edges [5] = '{0, 0, 1, 3, 8};
    realtime    rise_offsets [5] = '{0.8, 0.7, 0.4, 1.9, 0.3};
    transfer_t  cut;
    $display("%0.1f ns: shared bus, fabric reset swept over accesses answered ERROR", $realtime);
    shared_bus = 1'b1;
    for (int cycle = 0; cycle < 3; cycle++) begin
      for (int w = 0; w < 5; w++) begin
        for (int release_edge = 0; release_edge < 2; release_edge++) begin
          cut = make_transfer(1'b0, cycle == 1 ? 16'h2000 : 16'h0014, 32'd0);
          drive_at_release = release_edge[0];
          reset_over_access(cut, cycle, fall_offsets[w], edges[w], rise_offsets[w], w[0], {1'b1, 31'($urandom())},
                            $sformatf("read of %h answered ERROR, fall in cycle %0d at %0.1f ns, low across %0d edges, address %s",
                                      cut.address, cycle, fall_offsets[w], edges[w], drive_at_release ? "at the rise" : "registered"));
        end
      end
    end
    shared_bus = 1'b0;
    drive_at_release = 1'b0;
  endtask

  // Test: trains of reset pulses of random width and spacing in one domain
  // Half the pulses are shorter than a cycle, and most gaps end before the
  // last reset has ended.
  task automatic test_reset_train(int domain);
    realtime period = domain ? 2.502 : 1.0;
    realtime width;
    $display("%0.1f ns: %s reset trains", $realtime, reset_name[domain]);
    for (int train = 0; train < 8; train++) begin
      wait_ready();
      #(period * $urandom_range(5, 95) / 100.0);
      repeat ($urandom_range(3, 6)) begin
        width = period * ($urandom_range(0, 1) ? $urandom_range(5, 50) : $urandom_range(100, 600)) / 100.0;
        if (domain) begin
          hresetn = 1'b0;
        end else begin
          core_rst_n = 1'b0;
        end
        #(width);
        if (domain) begin
          hresetn = 1'b1;
        end else begin
          core_rst_n = 1'b1;
        end
        #(period * $urandom_range(5, 600) / 100.0);
      end
    end
    wait_ready();
    read_all_registers();
  endtask

  // Checks that must fail when a fault is injected
  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (fault == "hang") begin
      force dut.u_slave.bridge_rst = 1'b0;
    end
    if (fault == "stuck") begin
      force dut.u_slave.bridge_rst = 1'b1;
    end
    if (fault == "early_release") begin
      force dut.u_bridge_fabric.u_reset.release_delay = 2'b00;
    end
    if (fault == "decode") begin
      force dut.u_slave.legal = 1'b1;
    end
    if (fault == "illegal") begin
      #2000;
      force dut.u_slave.legal = 1'b0;
    end

    // Bring back the slave without the early fabric reset
    if (fault == "rst_early") begin
      force dut.u_slave.rst_early = 1'b0;
    end

    // Launch a write whatever the fabric reset does
    if (fault == "launch") begin
      force dut.u_slave.launch = dut.u_slave.launching && !dut.u_slave.bridge_rst;
    end

    // Pass the raw reset through the bypass as well, as test_mode at 1 on one
    // pin of the AO22 would
    if (fault == "bypass_core") begin
      force u_core_reset.u_bypass.A1 = 1'b1;
    end
    if (fault == "bypass_fabric") begin
      force u_fabric_reset.u_bypass.A1 = 1'b1;
    end
  end

  // Take the reset from the first align flop, one edge early at both ends
  always @(u_fabric_reset.align_n) begin
    if (fault == "align_short") begin
      force u_fabric_reset.u_bypass.B2 = u_fabric_reset.align_n[0];
    end
  end

  // Load hrdata in every wait cycle without a response and not on it, spoil
  // one bit of what it takes, or keep it through fabric_rst
  logic [31:0] faulty_hrdata = 32'd0;
  bit          faulty_load;

  always @(posedge hclk) begin
    faulty_load = dut.u_slave.waiting && (dut.u_slave.response ^ (fault == "hrdata_enable"));
    if (fabric_rst && fault != "hrdata_reset") begin
      faulty_hrdata <= 32'd0;
    end else if (faulty_load) begin
      faulty_hrdata <= dut.u_slave.response_rdata ^ {31'd0, fault == "hrdata_value"};
    end
  end

  always @(faulty_hrdata) begin
    if (fault == "hrdata_enable" || fault == "hrdata_value" || fault == "hrdata_reset") begin
      force dut.u_slave.hrdata = faulty_hrdata;
    end
  end

  // End the data phase one edge after the fall of hresetn
  always @(negedge hresetn) begin
    if (fault == "late_stop") begin
      force dut.u_slave.rst_early = 1'b0;
      @(posedge hclk);
      #0.1;
      release dut.u_slave.rst_early;
    end
  end

  // Reset each bridge half by its own domain alone, as the failing design did
  always @(fabric_rst) begin
    if (fault == "replay") begin
      force dut.u_bridge_fabric.u_reset.bridge_rst = fabric_rst;
    end
  end

  always @(core_rst) begin
    if (fault == "replay") begin
      force dut.u_bridge_core.u_reset.bridge_rst = core_rst;
    end
  end

  // Ignore an address phase taken in an ERROR's first cycle
  always @(dut.u_slave.error_first) begin
    if (fault == "error_priority" && dut.u_slave.error_first) begin
      force dut.u_slave.taken = 1'b0;
    end else if (fault == "error_priority") begin
      release dut.u_slave.taken;
    end
  end

  // Hold the slave idle through its reset, as the failing design did
  always @(fabric_rst) begin
    if (fault == "early" && fabric_rst) begin
      force dut.u_slave.taken = 1'b0;
    end else if (fault == "early") begin
      release dut.u_slave.taken;
    end
  end

  // Abort one kernel write after it has left the slave
  int launches = 0;

  always @(posedge hclk) begin
    if (dut.u_slave.launch && dut.u_bridge_fabric.request_address[10] && dut.u_bridge_fabric.request_write) begin
      launches++;
      if (fault == "abort" && launches == 30) begin
        force dut.u_slave.bridge_rst = 1'b1;
        @(posedge hclk);
        release dut.u_slave.bridge_rst;
      end
    end
  end

  // Watchdog
  initial begin
    if (fault == "watchdog") begin
      #1000;
    end else begin
      #200000;
    end
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // Sequence
  initial begin
    address_phase = idle_transfer();
    data_phase = idle_transfer();
    model_reset();
    for (int i = 0; i < 1024; i++) begin
      kernel_memory[i] = $urandom();
    end
    $display("fault %s, seed %0d", fault, seed);

    // Power up with both resets
    #30;
    hresetn = 1'b1;
    #7.3;
    core_rst_n = 1'b1;
    window_open = 1'b1;
    wait_ready();

    test_reset_values();
    test_registers();
    test_responses();
    test_kernels();
    test_status();

    for (int core = 0; core < 2; core++) begin
      for (int odd = 0; odd < (fault == "coverage" ? 1 : 2); odd++) begin
        for (int in_flight = 0; in_flight < 2; in_flight++) begin
          test_reset(core[0], odd[0], in_flight[0], 1'b0);
        end
        test_reset(core[0], odd[0], 1'b1, 1'b1);
        test_reset(core[0], odd[0], 1'b0, 1'b1);
      end
    end

    $display("%0d OKAY, %0d illegal, %0d quiet, %0d ERROR in resets, %0d lost in resets, %0d first after a reset",
             count_okay, count_illegal, count_quiet, count_reset_error, count_lost, count_first);
    $display("%0d kernel requests reached the storage", storage_requests);
    $display("register accesses took %0d to %0d wait states", register_waits_min, register_waits_max);
    if (count_first < 12 || count_lost < 4 || count_reset_error < 40) begin
      fail("the reset cases were not all reached");
    end

    test_shared_cases();
    test_shared_sweep();
    test_shared_errors();
    $display("shared bus: %0d first accesses after a fabric reset, %0d cut writes kept the old value, %0d took the written one",
             count_shared_first, count_cut_kept, count_cut_written);
    if (count_shared_first < 200 || count_cut_kept < 20 || count_cut_written < 20) begin
      fail("the shared-bus cases were not all reached");
    end

    if (fault != "reset_length_coverage") begin
      test_reset_train(0);
      test_reset_train(1);
    end
    for (int domain = 0; domain < 2; domain++) begin
      $display("%s reset: %0d edges in reset judged, %0d pulses within a cycle, %0d falls before the last reset ended, %0d edges at an input change not judged",
               reset_name[domain], count_reset_edges[domain], count_short_pulses[domain], count_early_falls[domain], count_skipped_edges[domain]);
      if (count_short_pulses[domain] < 4 || count_early_falls[domain] < 8) begin
        fail($sformatf("the %s reset length cases were not all reached", reset_name[domain]));
      end
    end
    $display("hrdata: %0d loads on a response, %0d wait edges with other response data",
             count_loads, count_held_waits);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
