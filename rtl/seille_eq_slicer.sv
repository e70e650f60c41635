// Slicer and error

module seille_eq_slicer
  import seille_eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        slice_valid,
  input  logic        slice_output,
  input  logic [27:0] slice_y,
  input  logic [3:0]  slice_sym,
  input  logic [2:0]  slice_code,
  input  logic [3:0]  slice_shift,
  output logic        err_valid,
  output logic [3:0]  err_sym,
  output logic [29:0] err_0,
  output logic [29:0] err_1
);

  // Axis state from level to error
  typedef struct packed {
    logic signed [13:0] y;
    logic signed [5:0]  level;
    logic [14:0]        distance;
  } level_t;

  typedef struct packed {
    logic signed [13:0] y;
    logic [16:0]        scaled_distance;
    logic [6:0]         scaled_span;
    logic signed [20:0] point;
    logic signed [20:0] moved_point;
  } choice_t;

  typedef struct packed {
    logic signed [22:0] cost;
    logic [14:0]        error;
    logic [14:0]        moved_error;
  } cost_t;

  logic        level_clk;
  logic        choice_clk;
  logic        cost_clk;
  logic        hold_clk;
  logic        error_clk;
  logic        level_valid;
  logic        choice_valid;
  logic        cost_valid;
  logic        error_ready;
  logic        level_output;
  logic [3:0]  level_sym;
  logic [2:0]  level_code;
  logic [3:0]  level_shift;
  logic        choice_output;
  logic [3:0]  choice_sym;
  logic [3:0]  choice_shift;
  logic        cost_output;
  logic [3:0]  cost_sym;
  level_t      level_re;
  level_t      level_im;
  choice_t     choice_re;
  choice_t     choice_im;
  cost_t       cost_re;
  cost_t       cost_im;
  logic        choice_corner;
  logic        cost_corner;
  level_t      next_level_re;
  level_t      next_level_im;
  choice_t     next_choice_re;
  choice_t     next_choice_im;
  cost_t       next_cost_re;
  cost_t       next_cost_im;
  logic        corner;
  logic [29:0] error;
  logic [29:0] held;

  // Find the level of one axis
  function automatic level_t slice_axis(input logic [13:0] value, input logic [3:0] shift, input logic [2:0] code);
    level_t             axis;
    logic signed [13:0] quotient;
    logic signed [5:0]  half;
    half = 6'(SLICER_HALF_LEVELS[code]);
    quotient = signed'(value) >>> (shift + 5'd1);
    axis.y = value;
    if (quotient >= 14'(half)) axis.level = half - 6'sd1;
    else if (quotient < -14'(half)) axis.level = -half;
    else axis.level = 6'(quotient);
    axis.distance = value[13] ? 15'd0 - 15'(signed'(value)) : 15'(value);
    return axis;
  endfunction

  // Set up both candidate points and the move cost terms
  function automatic logic [4:0] fold(input logic signed [5:0] level);
    return level[5] ? ~level[4:0] : level[4:0];
  endfunction

  function automatic choice_t choose_axis(input level_t axis, input logic [3:0] shift, input logic [2:0] code);
    choice_t           choice;
    logic [4:0]        target;
    logic [2:0]        steps;
    logic [4:0]        span;
    logic signed [5:0] moved;
    target = 5'(SLICER_HALF_LEVELS[code] - SLICER_CORNER[code] - 1);
    steps = 3'(fold(axis.level) - target);
    span = fold(axis.level) + target + 5'd1;
    moved = axis.level[5] ? -6'sd1 - 6'(target) : 6'(target);
    choice.y = axis.y;
    choice.scaled_distance = 17'(steps) * 17'(axis.distance);
    choice.scaled_span = 7'(steps) * 7'(span);
    choice.point = 21'((2 * axis.level + 6'sd1)) <<< shift;
    choice.moved_point = 21'((2 * moved + 6'sd1)) <<< shift;
    return choice;
  endfunction

  // Form both errors and the cost of moving this axis
  function automatic logic [14:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd16383) return 15'h3fff;
    if (value < -22'sd16384) return 15'h4000;
    return value[14:0];
  endfunction

  function automatic cost_t cost_axis(input choice_t choice, input logic [3:0] shift);
    cost_t cost;
    cost.cost = 23'(choice.scaled_distance) - (23'(choice.scaled_span) << shift);
    cost.error = saturate(22'(choice.point) - 22'(choice.y));
    cost.moved_error = saturate(22'(choice.moved_point) - 22'(choice.y));
    return cost;
  endfunction

  // Slice each axis on its own grid
  assign next_level_re = slice_axis(slice_y[13:0], slice_shift, slice_code);
  assign next_level_im = slice_axis(slice_y[27:14], slice_shift, slice_code);

  seille_eq_clock_gate u_level_gate (
    .clk     (clk),
    .enable  (slice_valid),
    .scan_en (scan_en),
    .gclk    (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_re <= next_level_re;
    level_im <= next_level_im;
    level_output <= slice_output;
    level_sym <= slice_sym;
    level_code <= slice_code;
    level_shift <= slice_shift;
  end

  // Detect the removed corner of a cross constellation
  assign corner = SLICER_CORNER[level_code] != 0 && fold(level_re.level) >= 5'(SLICER_HALF_LEVELS[level_code] - SLICER_CORNER[level_code]) && fold(level_im.level) >= 5'(SLICER_HALF_LEVELS[level_code] - SLICER_CORNER[level_code]);
  assign next_choice_re = choose_axis(level_re, level_shift, level_code);
  assign next_choice_im = choose_axis(level_im, level_shift, level_code);

  seille_eq_clock_gate u_choice_gate (
    .clk     (clk),
    .enable  (level_valid),
    .scan_en (scan_en),
    .gclk    (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    choice_re <= next_choice_re;
    choice_im <= next_choice_im;
    choice_corner <= corner;
    choice_output <= level_output;
    choice_sym <= level_sym;
    choice_shift <= level_shift;
  end

  assign next_cost_re = cost_axis(choice_re, choice_shift);
  assign next_cost_im = cost_axis(choice_im, choice_shift);

  seille_eq_clock_gate u_cost_gate (
    .clk     (clk),
    .enable  (choice_valid),
    .scan_en (scan_en),
    .gclk    (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    cost_re <= next_cost_re;
    cost_im <= next_cost_im;
    cost_corner <= choice_corner;
    cost_output <= choice_output;
    cost_sym <= choice_sym;
  end

  // Move the axis that costs less, the I axis on a tie
  always_comb begin
    error = {cost_im.error, cost_re.error};
    if (cost_corner) begin
      if (cost_re.cost <= cost_im.cost) error[14:0] = cost_re.moved_error;
      else error[29:15] = cost_im.moved_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
      choice_valid <= 1'b0;
      cost_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      level_valid <= slice_valid;
      choice_valid <= level_valid;
      cost_valid <= choice_valid;
      err_valid <= cost_valid && cost_output;
    end
  end

  // Hold the error of output 0 and send both with one pulse
  assign error_ready = cost_valid && cost_output;

  seille_eq_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (cost_valid && !cost_output),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held <= error;
  end

  seille_eq_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (error_ready),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    err_0 <= held;
    err_1 <= error;
    err_sym <= cost_sym;
  end

endmodule
