// STATUS clip unit bench

module control_clip_tb;

  localparam logic [10:0] ADDRESS_ID = 11'd0;
  localparam logic [10:0] ADDRESS_CTRL = 11'd1;
  localparam logic [10:0] ADDRESS_STATUS = 11'd3;
  localparam logic [10:0] ADDRESS_KERNEL = 11'h403;
  localparam logic [31:0] ID_EXPECTED = {16'h5E1E, 8'h02, 4'h0, 4'(seille_eq_pkg::LINEAR_TAPS)};

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic         write = 1'b0;
  logic [10:0]  address = '0;
  logic [31:0]  wdata = '0;
  logic         drop_pulse = 1'b0;
  logic         clip_set = 1'b0;
  logic         adapting = 1'b0;
  logic         host_resp_valid = 1'b0;
  logic         busy;
  logic         done;
  logic [31:0]  done_rdata;
  logic [3:0]   ctrl_profile;
  logic         ctrl_freeze;
  logic [111:0] profile_table;
  logic [3:0]   mu_linear;
  logic [3:0]   mu_nonlinear;
  logic         host_req_valid;
  logic         host_req_write;
  logic [9:0]   host_req_addr;
  logic [31:0]  host_req_wdata;

  int failures = 0;
  int checks = 0;

  seille_eq_control dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .start           (start),
    .write           (write),
    .address         (address),
    .wdata           (wdata),
    .busy            (busy),
    .done            (done),
    .done_rdata      (done_rdata),
    .drop_pulse      (drop_pulse),
    .accept_pulse    (1'b0),
    .clip_set        (clip_set),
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
    .host_resp_rdata (32'd0)
  );

  always #0.5 clk = ~clk;

  // Label every failure with its case, so the script can tell them apart
  task automatic fail(string label, string message);
    failures++;
    $display("FAIL [%s] %s", label, message);
  endtask

  // Drive one cycle from the falling edge, then return to idle
  task automatic cycle(bit do_start, bit do_write, logic [10:0] to, logic [31:0] data, bit set_clip, bit set_drop);
    @(negedge clk);
    start = do_start;
    write = do_write;
    address = to;
    wdata = data;
    clip_set = set_clip;
    drop_pulse = set_drop;
    @(negedge clk);
    start = 1'b0;
    write = 1'b0;
    address = '0;
    wdata = '0;
    clip_set = 1'b0;
    drop_pulse = 1'b0;
  endtask

  // Read a register in one cycle and return done_rdata
  task automatic read(logic [10:0] from, output logic [31:0] value);
    @(negedge clk);
    start = 1'b1;
    write = 1'b0;
    address = from;
    #0.2;
    if (done !== 1'b1) begin
      fail("read", $sformatf("done is %b on a register read of %0d", done, from));
    end
    value = done_rdata;
    @(negedge clk);
    start = 1'b0;
    address = '0;
  endtask

  // Compare STATUS bits 2 to 0 with clip, adapting and drop
  task automatic expect_status(string label, bit clip, bit drop);
    logic [31:0] value;
    logic [31:0] expected;
    read(ADDRESS_STATUS, value);
    expected = {29'd0, clip, adapting, drop};
    checks++;
    if (value !== expected) begin
      fail(label, $sformatf("STATUS read %h, expected %h (clip %0d, drop %0d)", value, expected, clip, drop));
    end else begin
      $display("  %-22s STATUS %h", label, value);
    end
  endtask

  task automatic reset(bit set_clip, bit set_drop);
    @(negedge clk);
    rst = 1'b1;
    clip_set = set_clip;
    drop_pulse = set_drop;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    clip_set = 1'b0;
    drop_pulse = 1'b0;
  endtask

  // Clear STATUS, then set clip if asked
  task automatic prepare_clip(bit clip);
    cycle(1'b1, 1'b1, ADDRESS_STATUS, 32'h5, 1'b0, 1'b0);
    if (clip) begin
      cycle(1'b0, 1'b0, '0, '0, 1'b1, 1'b0);
    end
  endtask

  initial begin
    logic [31:0] value;

    $display("reset");
    reset(1'b0, 1'b0);
    expect_status("reset values", 1'b0, 1'b0);

    $display("ID");
    read(ADDRESS_ID, value);
    checks++;
    if (value !== ID_EXPECTED) begin
      fail("id", $sformatf("ID read %h, expected %h", value, ID_EXPECTED));
    end else begin
      $display("  %-22s ID %h", "revision 2", value);
    end

    $display("clip set and cleared");
    cycle(1'b0, 1'b0, '0, '0, 1'b1, 1'b0);
    expect_status("set alone", 1'b1, 1'b0);
    expect_status("sticky", 1'b1, 1'b0);
    cycle(1'b1, 1'b1, ADDRESS_STATUS, 32'hFFFF_FFFB, 1'b0, 1'b0);
    expect_status("write 0 to bit 2", 1'b1, 1'b0);
    cycle(1'b1, 1'b1, ADDRESS_CTRL, 32'h0000_0004, 1'b0, 1'b0);
    expect_status("write to CTRL", 1'b1, 1'b0);
    cycle(1'b1, 1'b1, ADDRESS_KERNEL, 32'h0000_0004, 1'b0, 1'b0);
    @(negedge clk);
    host_resp_valid = 1'b1;
    @(negedge clk);
    host_resp_valid = 1'b0;
    expect_status("kernel write", 1'b1, 1'b0);
    cycle(1'b1, 1'b1, ADDRESS_STATUS, 32'h0000_0004, 1'b0, 1'b0);
    expect_status("clearing write", 1'b0, 1'b0);

    // Clear in the cycle of a set, which must leave clip set
    $display("clearing write in the cycle of clip_set");
    prepare_clip(1'b1);
    cycle(1'b1, 1'b1, ADDRESS_STATUS, 32'h0000_0004, 1'b1, 1'b0);
    expect_status("clear meets clip", 1'b1, 1'b0);
    prepare_clip(1'b0);
    cycle(1'b1, 1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b1, 1'b0);
    expect_status("clear meets clip", 1'b1, 1'b0);
    cycle(1'b1, 1'b1, ADDRESS_STATUS, 32'h0000_0004, 1'b0, 1'b0);
    expect_status("clear after clip", 1'b0, 1'b0);

    $display("core reset");
    prepare_clip(1'b1);
    reset(1'b1, 1'b1);
    expect_status("reset with clip_set", 1'b0, 1'b0);
    cycle(1'b0, 1'b0, '0, '0, 1'b1, 1'b0);
    expect_status("set after reset", 1'b1, 1'b0);
    reset(1'b0, 1'b0);
    cycle(1'b0, 1'b0, '0, '0, 1'b1, 1'b0);
    expect_status("set in first cycle", 1'b1, 1'b0);

    $display("drop and adapting");
    prepare_clip(1'b0);
    cycle(1'b0, 1'b0, '0, '0, 1'b0, 1'b1);
    expect_status("drop set", 1'b0, 1'b1);
    cycle(1'b1, 1'b1, ADDRESS_STATUS, 32'h0000_0004, 1'b0, 1'b0);
    expect_status("clip clear keeps drop", 1'b0, 1'b1);
    cycle(1'b1, 1'b1, ADDRESS_STATUS, 32'h0000_0001, 1'b0, 1'b1);
    expect_status("clear meets drop", 1'b0, 1'b1);
    cycle(1'b0, 1'b0, '0, '0, 1'b1, 1'b0);
    cycle(1'b1, 1'b1, ADDRESS_STATUS, 32'h0000_0001, 1'b0, 1'b0);
    expect_status("drop clear keeps clip", 1'b1, 1'b0);
    adapting = 1'b1;
    expect_status("adapting", 1'b1, 1'b0);
    adapting = 1'b0;
    expect_status("adapting low", 1'b1, 1'b0);

    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10000;
    $display("FAIL [watchdog] bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
