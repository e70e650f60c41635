// Kernel update engine

module seille_eq_update
  import seille_eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ph_valid,
  input  logic [1:0]  ph_phase,
  input  logic [3:0]  ph_sym,
  input  logic [3:0]  ph_profile,
  input  logic        ph_freeze,
  input  logic [15:0] ph_regressor,
  input  logic        err_valid,
  input  logic [2:0]  err_sym,
  input  logic [29:0] err_0,
  input  logic [29:0] err_1,
  input  logic [3:0]  mu_linear,
  input  logic [3:0]  mu_nonlinear,
  output logic        history_read_enable,
  output logic [1:0]  history_read_index,
  output logic [5:0]  history_read_address,
  input  logic [63:0] history_read_data,
  output logic        update_valid,
  output logic [67:0] increment,
  output logic        adapting
);

  localparam int RUN_WIDTH = $clog2(H + 1);

  logic                 symbol_start;
  logic                 same_profile;
  logic                 held_off;
  logic                 allow_now;
  logic                 allow_symbol;
  logic [RUN_WIDTH-1:0] run_length;
  logic [RUN_WIDTH-1:0] next_run_length;
  logic [3:0]           last_profile;

  logic [59:0]          error_entry [8];

  logic signed [7:0]    sample_real;
  logic signed [7:0]    sample_imag;
  logic signed [15:0]   square_real;
  logic signed [15:0]   square_imag;
  logic [15:0]          square_sum;
  logic [15:0]          power_partial;
  logic [16:0]          power_sample;
  logic                 power_sample_valid;
  logic [16:0]          power;
  logic signed [17:0]   power_difference;
  logic signed [17:0]   power_step;
  logic [4:0]           power_log;
  logic [4:0]           step_shift;

  logic [2:0]           next_bank;
  logic                 fetch_valid;
  logic [1:0]           fetch_phase;
  logic                 fetch_half;
  logic                 fetch_nonlinear;
  logic [29:0]          fetch_error;
  logic                 operand_valid;
  logic [1:0]           operand_phase;
  logic                 operand_nonlinear;
  logic [31:0]          operand_regressor;
  logic [29:0]          operand_error;
  logic                 product_valid;
  logic [1:0]           product_phase;
  logic                 product_nonlinear;
  logic signed [22:0]   product [8];
  logic                 gradient_valid;
  logic [1:0]           gradient_phase;
  logic signed [23:0]   gradient [4];
  logic [67:0]          rounded;
  logic [67:0]          increment_register [4];
  logic [1:0]           read_phase;

  logic                 fetch_clk;
  logic                 operand_clk;
  logic                 product_clk;
  logic                 gradient_clk;

  // Judge the hold-off and freeze at each symbol start
  assign symbol_start = ph_valid && ph_phase == 2'd0;
  assign same_profile = ph_profile == last_profile;
  assign held_off = run_length < RUN_WIDTH'(H);
  assign allow_now = ~ph_freeze & same_profile & ~held_off;
  assign update_valid = ph_valid & (ph_phase == 2'd0 ? allow_now : allow_symbol);

  always_comb begin
    if (!same_profile) begin
      next_run_length = RUN_WIDTH'(1);
    end else if (held_off) begin
      next_run_length = run_length + RUN_WIDTH'(1);
    end else begin
      next_run_length = run_length;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_length <= '0;
      last_profile <= '0;
      allow_symbol <= 1'b0;
      adapting <= 1'b0;
    end else if (symbol_start) begin
      run_length <= next_run_length;
      last_profile <= ph_profile;
      allow_symbol <= allow_now;
      adapting <= allow_now;
    end
  end

  // Store both errors of a symbol by its count
  for (genvar entry = 0; entry < 8; entry++) begin : g_error
    logic        entry_clk;
    logic [59:0] entry_q;

    seille_eq_clock_gate u_gate (
      .clk     (clk),
      .enable  ((err_valid && err_sym == 3'(entry)) || rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {err_1, err_0};
    end

    assign error_entry[entry] = entry_q;
  end

  // Estimate the power from x0[n] and x1[n]
  assign sample_real = ph_regressor[7:0];
  assign sample_imag = ph_regressor[15:8];
  assign square_real = sample_real * sample_real;
  assign square_imag = sample_imag * sample_imag;
  assign square_sum = square_real + square_imag;
  assign power_difference = $signed({1'b0, power_sample}) - $signed({1'b0, power});
  assign power_step = power_difference >>> 4;

  always_ff @(posedge clk) begin
    if (ph_valid && ph_phase == 2'd0) begin
      power_partial <= square_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (ph_valid && ph_phase == 2'd1) begin
      power_sample <= 17'(power_partial) + 17'(square_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_sample_valid <= 1'b0;
      power <= '0;
    end else begin
      power_sample_valid <= ph_valid && ph_phase == 2'd1;
      if (power_sample_valid) begin
        power <= 17'($signed({1'b0, power}) + power_step);
      end
    end
  end

  // Find the leading one of P
  always_comb begin
    power_log = '0;
    for (int bit_index = 1; bit_index < 17; bit_index++) begin
      if (power[bit_index]) begin
        power_log = 5'(bit_index);
      end
    end
  end

  // Read the history and error of symbol n - D during symbol n - 1
  assign next_bank = ph_sym[2:0] + 3'd1;
  assign history_read_enable = ph_valid & ~rst;
  assign history_read_index = next_bank[2:1];
  assign history_read_address = {ph_sym - 4'(D - 1), ph_phase};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      gradient_valid <= 1'b0;
    end else begin
      fetch_valid <= ph_valid;
      operand_valid <= fetch_valid;
      product_valid <= operand_valid;
      gradient_valid <= product_valid;
    end
  end

  seille_eq_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (ph_valid | rst),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_phase <= ph_phase;
    fetch_half <= next_bank[0];
    fetch_nonlinear <= next_bank[2];
    fetch_error <= ph_phase[1] ? error_entry[next_bank][59:30] : error_entry[next_bank][29:0];
  end

  // Keep the two regressors of the bank's units
  seille_eq_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (fetch_valid | rst),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_phase <= fetch_phase;
    operand_nonlinear <= fetch_nonlinear;
    operand_regressor <= fetch_half ? history_read_data[63:32] : history_read_data[31:0];
    operand_error <= fetch_error;
  end

  // Multiply conj(r) by e
  seille_eq_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (operand_valid | rst),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  for (genvar unit = 0; unit < 2; unit++) begin : g_product
    logic signed [7:0]  regressor_real;
    logic signed [7:0]  regressor_imag;
    logic signed [14:0] error_real;
    logic signed [14:0] error_imag;

    assign regressor_real = operand_regressor[16*unit +: 8];
    assign regressor_imag = operand_regressor[16*unit+8 +: 8];
    assign error_real = operand_error[14:0];
    assign error_imag = operand_error[29:15];

    always_ff @(posedge product_clk) begin
      product[4*unit] <= regressor_real * error_real;
      product[4*unit+1] <= regressor_imag * error_imag;
      product[4*unit+2] <= regressor_real * error_imag;
      product[4*unit+3] <= regressor_imag * error_real;
    end
  end

  always_ff @(posedge product_clk) begin
    product_phase <= operand_phase;
    product_nonlinear <= operand_nonlinear;
  end

  seille_eq_clock_gate u_gradient_gate (
    .clk     (clk),
    .enable  (product_valid | rst),
    .scan_en (scan_en),
    .gclk    (gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient_phase <= product_phase;
    gradient[0] <= 24'(product[0]) + 24'(product[1]);
    gradient[1] <= 24'(product[2]) - 24'(product[3]);
    gradient[2] <= 24'(product[4]) + 24'(product[5]);
    gradient[3] <= 24'(product[6]) - 24'(product[7]);
  end

  // Sample the step for the next symbol's bank
  always_ff @(posedge clk) begin
    if (product_valid && product_phase == 2'd0) begin
      step_shift <= 5'(product_nonlinear ? mu_nonlinear : mu_linear) + power_log;
    end
  end

  // Round by 2^(mu + nu), then clamp to 17 bits. The clamp changes no kernel,
  // because an increment that large saturates any 16-bit part anyway.
  for (genvar part = 0; part < 4; part++) begin : g_round
    logic signed [24:0] doubled;
    logic signed [24:0] shifted;
    logic signed [25:0] bumped;
    logic signed [24:0] halved;

    assign doubled = {gradient[part], 1'b0};
    assign shifted = doubled >>> step_shift;
    assign bumped = 26'(shifted) + 26'sd1;
    assign halved = 25'(bumped >>> 1);

    always_comb begin
      if (halved > 25'sd65535) begin
        rounded[17*part +: 17] = 17'h0FFFF;
      end else if (halved < -25'sd65536) begin
        rounded[17*part +: 17] = 17'h10000;
      end else begin
        rounded[17*part +: 17] = halved[16:0];
      end
    end
  end

  for (genvar phase = 0; phase < 4; phase++) begin : g_increment
    logic        increment_clk;
    logic [67:0] increment_q;

    seille_eq_clock_gate u_gate (
      .clk     (clk),
      .enable  ((gradient_valid && gradient_phase == 2'(phase)) || rst),
      .scan_en (scan_en),
      .gclk    (increment_clk)
    );

    always_ff @(posedge increment_clk) begin
      increment_q <= rounded;
    end

    assign increment_register[phase] = increment_q;
  end

  // Hand the phase's increments to the adders with the read data
  always_ff @(posedge clk) begin
    read_phase <= ph_phase;
  end

  assign increment = increment_register[read_phase];

endmodule
