// Control registers

module seille_eq_control #(
  parameter int LINEAR_TAPS = seille_eq_pkg::LINEAR_TAPS
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // From the core half of the bridge
  input  logic         start,
  input  logic         write,
  input  logic [10:0]  address,
  input  logic [31:0]  wdata,
  output logic         busy,
  output logic         done,
  output logic [31:0]  done_rdata,

  // Datapath
  input  logic         drop_pulse,
  input  logic         accept_pulse,
  output logic [3:0]   ctrl_profile,
  output logic         ctrl_freeze,
  output logic [111:0] profile_table,

  // Storage
  output logic [3:0]   mu_linear,
  output logic [3:0]   mu_nonlinear,
  input  logic         adapting,
  output logic         host_req_valid,
  output logic         host_req_write,
  output logic [9:0]   host_req_addr,
  output logic [31:0]  host_req_wdata,
  input  logic         host_resp_valid,
  input  logic [31:0]  host_resp_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h5E1E, 8'h01, 4'h0, 4'(LINEAR_TAPS)};

  logic        kernel;
  logic [5:0]  word;
  logic        select_ctrl;
  logic        select_step;
  logic        select_status;
  logic        select_profile;
  logic        register_write;
  logic        config_enable;
  logic        config_clk;
  logic        count_enable;
  logic        count_clk;
  logic        drop;
  logic [31:0] symbols;
  logic [31:0] register_rdata;

  // Decode the register offset
  assign kernel = address[10];
  assign word = address[5:0];
  assign select_ctrl = word == 6'd1;
  assign select_step = word == 6'd2;
  assign select_status = word == 6'd3;
  assign select_profile = word[5:4] == 2'b01;
  assign register_write = start && write && !kernel;

  // Gate the configuration registers
  assign config_enable = rst || register_write;

  seille_eq_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_enable),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  // CTRL
  always_ff @(posedge config_clk) begin
    if (rst) begin
      ctrl_freeze <= 1'b1;
      ctrl_profile <= 4'd0;
    end else if (register_write && select_ctrl) begin
      ctrl_freeze <= wdata[0];
      ctrl_profile <= wdata[7:4];
    end
  end

  // STEP
  always_ff @(posedge config_clk) begin
    if (rst) begin
      mu_linear <= 4'hF;
      mu_nonlinear <= 4'hF;
    end else if (register_write && select_step) begin
      mu_linear <= wdata[3:0];
      mu_nonlinear <= wdata[11:8];
    end
  end

  // PROFILE0 to PROFILE15
  for (genvar p = 0; p < 16; p++) begin : g_profile
    always_ff @(posedge config_clk) begin
      if (rst) begin
        profile_table[7*p +: 7] <= {seille_eq_pkg::SLICER_RESET_SHIFT[p % 8], 3'(p % 8)};
      end else if (register_write && select_profile && (word[3:0] == 4'(p))) begin
        profile_table[7*p +: 7] <= {wdata[11:8], wdata[2:0]};
      end
    end
  end

  // Keep a drop that meets a clearing write
  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= 1'b0;
    end else if (drop_pulse) begin
      drop <= 1'b1;
    end else if (register_write && select_status && wdata[0]) begin
      drop <= 1'b0;
    end
  end

  // Gate the symbol counter
  assign count_enable = rst || accept_pulse;

  seille_eq_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_enable),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  // SYMBOLS
  always_ff @(posedge count_clk) begin
    if (rst) begin
      symbols <= 32'd0;
    end else if (accept_pulse) begin
      symbols <= symbols + 32'd1;
    end
  end

  // Select the read data
  always_comb begin
    register_rdata = 32'd0;
    case (word)
      6'd0: register_rdata = ID_VALUE;
      6'd1: register_rdata = {24'd0, ctrl_profile, 3'd0, ctrl_freeze};
      6'd2: register_rdata = {20'd0, mu_nonlinear, 4'd0, mu_linear};
      6'd3: register_rdata = {30'd0, adapting, drop};
      6'd4: register_rdata = symbols;
      default: begin
        if (select_profile) begin
          register_rdata = {20'd0, profile_table[7*word[3:0]+3 +: 4], 5'd0, profile_table[7*word[3:0] +: 3]};
        end
      end
    endcase
  end

  // Forward kernel accesses to the storage
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start && kernel) begin
      busy <= 1'b1;
    end else if (host_resp_valid) begin
      busy <= 1'b0;
    end
  end

  assign host_req_valid = busy;
  assign host_req_write = write;
  assign host_req_addr = address[9:0];
  assign host_req_wdata = wdata;

  // Answer registers at once and kernels with the storage
  assign done = (start && !kernel) || (busy && host_resp_valid);
  assign done_rdata = kernel ? host_resp_rdata : register_rdata;

endmodule
