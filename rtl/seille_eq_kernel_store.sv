// Kernel store

module seille_eq_kernel_store #(
  parameter int LINEAR_TAPS = seille_eq_pkg::LINEAR_TAPS
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ph_valid,
  input  logic [1:0]   ph_phase,
  input  logic [2:0]   update_bank,
  input  logic [3:0]   ph_profile,
  input  logic         update_valid,
  input  logic [67:0]  increment,
  input  logic         host_req_valid,
  input  logic         host_req_write,
  input  logic [9:0]   host_req_addr,
  input  logic [31:0]  host_req_wdata,
  output logic [511:0] kernel,
  output logic         host_resp_valid,
  output logic [31:0]  host_resp_rdata
);

  logic [3:0]  host_unit;
  logic [2:0]  host_bank;
  logic        host_half;
  logic [5:0]  host_word;
  logic        host_present;
  logic        host_served;
  logic        host_active;
  logic        host_issue;
  logic        host_read_q;
  logic        filter_hit;

  logic        read_valid_q;
  logic        read_start_q;
  logic [5:0]  read_address_q;
  logic [5:0]  write_back_address;

  logic [7:0]  write_go;
  logic [7:0]  read_go;
  logic [7:0]  slot_taken;
  logic [7:0]  update_q;
  logic [7:0]  write_back;
  logic [63:0] bank_read_data [8];
  logic [511:0] bank_kernel;

  // Decode the held host request
  assign host_unit = host_req_addr[5:2];
  assign host_bank = {host_unit[3], host_unit[1:0]};
  assign host_half = host_unit[2];
  assign host_word = {host_req_addr[9:6], host_req_addr[1:0]};
  assign host_present = host_unit >= 4'd8 || host_unit < 4'(LINEAR_TAPS);
  assign host_active = host_req_valid & ~host_served & ~rst;
  assign filter_hit = ph_valid && {ph_profile, ph_phase} == host_word;

  // Track reads and write-backs
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      read_start_q <= 1'b0;
      slot_taken <= '0;
      update_q <= '0;
      write_back <= '0;
    end else begin
      read_valid_q <= ph_valid;
      read_start_q <= ph_valid && ph_phase == 2'd0;
      slot_taken <= read_go & {8{ph_valid}};
      update_q <= {7'd0, update_valid} << update_bank;
      write_back <= update_q;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= {ph_profile, ph_phase};
    write_back_address <= read_address_q;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam bit HIGH_PRESENT = bank >= 4 || bank + 4 < LINEAR_TAPS;
    localparam logic [63:0] PRESENT_MASK = {{32{HIGH_PRESENT}}, {32{1'b1}}};

    logic        update_now;
    logic        under_update;
    logic        host_here;
    logic        take_slot;
    logic        idle_ok;
    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] read_data;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic [63:0] sum_data;
    logic        copy_valid;
    logic [3:0]  copy_profile;
    logic [63:0] copy_data;
    logic        copy_load;
    logic [3:0]  base_profile;
    logic [63:0] base_data;
    logic        write_hit;
    logic        copy_clk;
    logic        kernel_clk;
    logic [31:0] kernel_low;

    // Hold the host off from the first read to the last write-back
    assign update_now = update_valid && update_bank == 3'(bank);
    assign under_update = update_now | write_back[bank];
    assign host_here = host_active && host_bank == 3'(bank) && host_present;
    assign write_go[bank] = host_here && host_req_write && !under_update && !filter_hit;

    // Take a phase-0 slot on a valid copy, or the idle port
    assign take_slot = ph_valid && ph_phase == 2'd0 && copy_valid && copy_profile == ph_profile && !under_update;
    assign idle_ok = !ph_valid && !write_back[bank];
    assign read_go[bank] = host_here && !host_req_write && (take_slot || idle_ok);

    assign read_enable = (ph_valid | read_go[bank]) & ~rst;
    assign read_address = read_go[bank] ? host_word : {ph_profile, ph_phase};

    assign write_enable = (write_back[bank] | write_go[bank]) & ~rst;
    assign write_address = write_back[bank] ? write_back_address : host_word;
    assign write_data = (write_back[bank] ? sum_data : {host_req_wdata, host_req_wdata}) & PRESENT_MASK;
    assign write_mask = (write_back[bank] ? {64{1'b1}} : {{32{host_half}}, {32{~host_half}}}) & PRESENT_MASK;

    seille_eq_sram u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

    seille_eq_kernel_rmw #(
      .NONLINEAR (bank >= 4)
    ) u_rmw (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .enable     (update_q[bank]),
      .read_data  (read_data),
      .increment  (increment),
      .write_data (sum_data)
    );

    assign bank_read_data[bank] = read_data & PRESENT_MASK;

    // Keep word {profile, 0} up to date through reads and writes
    assign copy_load = read_start_q & ~slot_taken[bank];
    assign base_profile = copy_load ? read_address_q[5:2] : copy_profile;
    assign base_data = copy_load ? read_data : copy_data;
    assign write_hit = write_enable && write_address == {base_profile, 2'b00};

    always_ff @(posedge clk) begin
      if (rst) begin
        copy_valid <= 1'b0;
        copy_profile <= '0;
      end else begin
        copy_valid <= copy_valid | copy_load;
        copy_profile <= base_profile;
      end
    end

    seille_eq_clock_gate u_copy_gate (
      .clk     (clk),
      .enable  (copy_load | write_hit | rst),
      .scan_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (write_hit) begin
        copy_data <= ((write_data & write_mask) | (base_data & ~write_mask)) & PRESENT_MASK;
      end else begin
        copy_data <= base_data & PRESENT_MASK;
      end
    end

    // Register the kernels, from the copy when the host took the slot
    seille_eq_clock_gate u_kernel_gate (
      .clk     (clk),
      .enable  (read_valid_q | rst),
      .scan_en (scan_en),
      .gclk    (kernel_clk)
    );

    always_ff @(posedge kernel_clk) begin
      kernel_low <= slot_taken[bank] ? copy_data[31:0] : read_data[31:0];
    end

    assign bank_kernel[64*bank +: 32] = kernel_low;

    if (HIGH_PRESENT) begin : g_high
      logic [31:0] kernel_high;

      always_ff @(posedge kernel_clk) begin
        kernel_high <= slot_taken[bank] ? copy_data[63:32] : read_data[63:32];
      end

      assign bank_kernel[64*bank+32 +: 32] = kernel_high;
    end else begin : g_high_absent
      assign bank_kernel[64*bank+32 +: 32] = '0;
    end
  end

  // Order the kernels by unit
  for (genvar unit = 0; unit < 16; unit++) begin : g_unit
    assign kernel[32*unit +: 32] = bank_kernel[64*seille_eq_pkg::unit_bank(unit)+32*seille_eq_pkg::unit_half(unit) +: 32];
  end

  // Answer the host one cycle after a write, two after a read
  assign host_issue = (|write_go) | (|read_go) | (host_active & ~host_present);

  always_ff @(posedge clk) begin
    if (rst) begin
      host_served <= 1'b0;
      host_read_q <= 1'b0;
      host_resp_valid <= 1'b0;
    end else begin
      host_served <= host_issue | (host_served & ~host_resp_valid);
      host_read_q <= |read_go;
      host_resp_valid <= (host_issue & ~(|read_go)) | host_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (host_read_q) begin
      host_resp_rdata <= host_half ? bank_read_data[host_bank][63:32] : bank_read_data[host_bank][31:0];
    end else if (host_issue) begin
      host_resp_rdata <= '0;
    end
  end

endmodule
