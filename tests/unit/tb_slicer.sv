// Slicer bench

`timescale 1ns / 1ps

module tb_slicer;

  parameter int CASES = 200000;
  parameter int SEED = 1;

  localparam int HALF_LEVELS [8] = '{1, 2, 3, 4, 6, 8, 12, 16};
  localparam int CORNER [8] = '{0, 0, 1, 0, 2, 0, 4, 0};

  logic        clk;
  logic        rst;
  logic        slice_valid;
  logic        slice_output;
  logic [27:0] slice_y;
  logic [3:0]  slice_sym;
  logic [2:0]  slice_code;
  logic [3:0]  slice_shift;
  logic        err_valid;
  logic [3:0]  err_sym;
  logic [29:0] err_0;
  logic [29:0] err_1;

  seille_eq_slicer dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .slice_valid  (slice_valid),
    .slice_output (slice_output),
    .slice_y      (slice_y),
    .slice_sym    (slice_sym),
    .slice_code   (slice_code),
    .slice_shift  (slice_shift),
    .err_valid    (err_valid),
    .err_sym      (err_sym),
    .err_0        (err_0),
    .err_1        (err_1)
  );

  typedef struct {
    logic [29:0] error [2];
    int          sym;
  } expected_t;

  expected_t expected [$];
  int        failures;
  int        checked;
  int        moves;
  int        ties;
  int        saturations;

  function automatic longint saturate(longint value, int width);
    longint high;
    high = (longint'(1) <<< (width - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic longint point(longint level, int shift);
    return (2 * level + 1) <<< shift;
  endfunction

  function automatic longint squared(longint value);
    return value * value;
  endfunction

  // A point is allowed unless both axes lie in the removed corner
  function automatic bit allowed(longint level_i, longint level_q, int code);
    longint fold_i;
    longint fold_q;
    fold_i = level_i >= 0 ? level_i : -level_i - 1;
    fold_q = level_q >= 0 ? level_q : -level_q - 1;
    return CORNER[code] == 0 || fold_i < HALF_LEVELS[code] - CORNER[code] || fold_q < HALF_LEVELS[code] - CORNER[code];
  endfunction

  // Apply the slicing rule of the specification as written
  task automatic decide(longint y_i, longint y_q, int code, int shift, output longint level_i, output longint level_q);
    int     half;
    int     inner;
    longint edge_i;
    longint edge_q;
    longint cost_i;
    longint cost_q;
    half = HALF_LEVELS[code];
    level_i = y_i >>> (shift + 1);
    level_q = y_q >>> (shift + 1);
    if (level_i > half - 1) level_i = half - 1;
    if (level_i < -half) level_i = -half;
    if (level_q > half - 1) level_q = half - 1;
    if (level_q < -half) level_q = -half;
    if (!allowed(level_i, level_q, code)) begin
      inner = half - CORNER[code];
      edge_i = level_i >= 0 ? inner - 1 : -inner;
      edge_q = level_q >= 0 ? inner - 1 : -inner;
      cost_i = squared(y_i - point(edge_i, shift)) + squared(y_q - point(level_q, shift));
      cost_q = squared(y_i - point(level_i, shift)) + squared(y_q - point(edge_q, shift));
      if (cost_i == cost_q) ties++;
      if (cost_i <= cost_q) level_i = edge_i;
      else level_q = edge_q;
      moves++;
    end
  endtask

  // Find the least distance to any allowed point by search
  function automatic longint least_distance(longint y_i, longint y_q, int code, int shift);
    longint best;
    longint distance;
    best = -1;
    for (int i = -HALF_LEVELS[code]; i < HALF_LEVELS[code]; i++) begin
      for (int q = -HALF_LEVELS[code]; q < HALF_LEVELS[code]; q++) begin
        if (!allowed(i, q, code)) continue;
        distance = squared(y_i - point(i, shift)) + squared(y_q - point(q, shift));
        if (best < 0 || distance < best) best = distance;
      end
    end
    return best;
  endfunction

  // Pick y near the grid, the corners and the decision lines, or anywhere
  function automatic longint random_axis(int code, int shift);
    longint value;
    case ($urandom_range(0, 5))
      0: value = $signed($urandom_range(0, 16383)) - 8192;
      1: value = ($signed($urandom_range(0, 2 * HALF_LEVELS[code] + 2)) - HALF_LEVELS[code] - 1) <<< (shift + 1);
      2: value = (($signed($urandom_range(0, 2 * HALF_LEVELS[code] + 2)) - HALF_LEVELS[code] - 1) <<< (shift + 1)) + $signed($urandom_range(0, 2)) - 1;
      3: value = point($signed($urandom_range(0, 2 * HALF_LEVELS[code])) - HALF_LEVELS[code], shift) + $signed($urandom_range(0, 8)) - 4;
      4: value = $urandom_range(0, 1) ? 8191 : -8192;
      default: value = ($signed($urandom_range(0, 2 * HALF_LEVELS[code])) - HALF_LEVELS[code]) * (longint'(1) <<< shift) + $signed($urandom_range(0, 2 * (1 << shift))) - (1 << shift);
    endcase
    return saturate(value, 14);
  endfunction

  always #0.5 clk = !clk;

  // Compare each error pulse with the oldest symbol sent
  always @(negedge clk) begin
    expected_t head;
    if (!rst && err_valid) begin
      if (expected.size() == 0) begin
        failures++;
        $display("tb_slicer: FAIL error pulse with no symbol sent");
      end else begin
        head = expected.pop_front();
        if (err_0 !== head.error[0] || err_1 !== head.error[1] || err_sym !== 4'(head.sym)) begin
          failures++;
          if (failures <= 10) $display("tb_slicer: FAIL symbol %0d: %h %h, expected %h %h", head.sym, err_0, err_1, head.error[0], head.error[1]);
        end
        checked++;
        if (checked % 50000 == 0) $display("tb_slicer: %0d symbols checked", checked);
      end
    end
  end

  initial begin
    longint y_i;
    longint y_q;
    longint level_i;
    longint level_q;
    longint e_i;
    longint e_q;
    int code;
    int shift;
    expected_t entry;
    void'($urandom(SEED));
    failures = 0;
    checked = 0;
    moves = 0;
    ties = 0;
    saturations = 0;
    clk = 1'b0;
    rst = 1'b1;
    slice_valid = 1'b0;
    slice_output = 1'b0;
    slice_y = '0;
    slice_sym = '0;
    slice_code = '0;
    slice_shift = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < CASES; n++) begin
      code = $urandom_range(0, 7);
      shift = $urandom_range(0, 9) == 0 ? $urandom_range(0, 15) : $urandom_range(6, 12);
      entry.sym = n % 16;
      for (int o = 0; o < 2; o++) begin
        y_i = random_axis(code, shift);
        y_q = random_axis(code, shift);

        // Make the two moves cost the same now and then
        if (o == 1 && $urandom_range(0, 3) == 0) y_q = y_i;
        decide(y_i, y_q, code, shift, level_i, level_q);
        if (squared(y_i - point(level_i, shift)) + squared(y_q - point(level_q, shift)) != least_distance(y_i, y_q, code, shift)) begin
          failures++;
          $display("tb_slicer: FAIL the rule is not nearest for y %0d %0d, code %0d, shift %0d", y_i, y_q, code, shift);
        end
        e_i = saturate(point(level_i, shift) - y_i, 15);
        e_q = saturate(point(level_q, shift) - y_q, 15);
        if (e_i != point(level_i, shift) - y_i || e_q != point(level_q, shift) - y_q) saturations++;
        entry.error[o] = {15'(e_q), 15'(e_i)};
        slice_valid = 1'b1;
        slice_output = o[0];
        slice_y = {14'(y_q), 14'(y_i)};
        slice_sym = 4'(entry.sym);
        slice_code = 3'(code);
        slice_shift = 4'(shift);
        @(negedge clk);
        if ($urandom_range(0, 3) == 0) begin
          slice_valid = 1'b0;
          repeat ($urandom_range(1, 3)) @(negedge clk);
        end
      end
      expected.push_back(entry);
    end
    slice_valid = 1'b0;
    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      failures++;
      $display("tb_slicer: FAIL %0d symbols without an error pulse", expected.size());
    end
    $display("tb_slicer: %0d symbols checked, %0d corner moves, %0d ties, %0d saturated errors", checked, moves, ties, saturations);
    if (failures == 0 && checked == CASES) $display("tb_slicer: PASS");
    else $display("tb_slicer: FAIL, %0d mismatches", failures);
    $finish;
  end

endmodule
