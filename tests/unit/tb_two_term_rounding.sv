// Two-term rounding bench

`timescale 1ns / 1ps

module tb_two_term_rounding;

  logic [15:0] value;
  logic        negative;
  logic        first_enable;
  logic [3:0]  first_shift;
  logic        second_enable;
  logic [3:0]  second_shift;
  logic        clk;
  logic        rst;
  logic        kernel_next_valid;
  logic        kernel_next_odd;
  logic [31:0] kernel;
  logic [31:0] term_even;
  logic [31:0] term_odd;
  logic [47:0] partial;
  int          failures;
  int          zero_values;
  int          zero_partials;

  seille_eq_two_term_rounding dut (
    .value         (value),
    .negative      (negative),
    .first_enable  (first_enable),
    .first_shift   (first_shift),
    .second_enable (second_enable),
    .second_shift  (second_shift)
  );

  seille_eq_nonlinear_unit unit (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .kernel_next_valid (kernel_next_valid),
    .kernel_next_odd   (kernel_next_odd),
    .kernel            (kernel),
    .term_even         (term_even),
    .term_odd          (term_odd),
    .partial           (partial)
  );

  // List the centres of the clustering rule in units of 2^-14: 0, 2^-n and 2^-n + 2^-m
  longint centres [$];

  function automatic longint nearest(longint magnitude);
    longint best;
    longint distance;
    longint best_distance;
    best = 0;
    best_distance = magnitude;
    foreach (centres[c]) begin
      distance = centres[c] > magnitude ? centres[c] - magnitude : magnitude - centres[c];
      if (distance < best_distance || (distance == best_distance && centres[c] > best)) begin
        best = centres[c];
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // Read back the centre that the module chose
  function automatic longint chosen();
    longint total;
    total = 0;
    if (first_enable) total += longint'(1) <<< (first_shift + 4);
    if (second_enable) total += longint'(1) <<< (second_shift + 4);
    return negative ? -total : total;
  endfunction

  always #0.5 clk = !clk;

  initial begin
    longint expected;
    longint magnitude;
    failures = 0;
    zero_values = 0;
    zero_partials = 0;
    centres.push_back(0);
    for (int n = 1; n <= 10; n++) begin
      centres.push_back(longint'(1) <<< (14 - n));
      for (int m = n + 1; m <= 10; m++) centres.push_back((longint'(1) <<< (14 - n)) + (longint'(1) <<< (14 - m)));
    end
    $display("tb_two_term_rounding: %0d centres", centres.size());

    // Try every kernel part
    for (int v = 0; v < 65536; v++) begin
      value = 16'(v);
      #0.1;
      magnitude = longint'(signed'(value));
      if (magnitude < 0) magnitude = -magnitude;
      expected = nearest(magnitude);
      if (signed'(value) < 0) expected = -expected;
      if (chosen() !== expected) begin
        failures++;
        if (failures <= 10) $display("tb_two_term_rounding: FAIL value %0d gives %0d, nearest centre %0d", signed'(value), chosen(), expected);
      end
      if (first_enable && first_shift > 4'd9 || second_enable && (second_shift > 4'd9 || !first_enable || second_shift >= first_shift)) begin
        failures++;
        if (failures <= 10) $display("tb_two_term_rounding: FAIL value %0d gives shifts %0d and %0d", signed'(value), first_shift, second_shift);
      end
      if (expected == 0) begin
        zero_values++;
        if (first_enable || second_enable) begin
          failures++;
          if (failures <= 10) $display("tb_two_term_rounding: FAIL value %0d enables a term", signed'(value));
        end
      end
      if (v % 16384 == 16383) $display("tb_two_term_rounding: %0d values checked", v + 1);
    end

    // Zero kernels must add exactly nothing, whatever the terms
    clk = 1'b0;
    rst = 1'b1;
    kernel_next_valid = 1'b0;
    kernel_next_odd = 1'b0;
    kernel = '0;
    term_even = '0;
    term_odd = '0;
    repeat (3) @(posedge clk);
    rst = 1'b0;
    for (int trial = 0; trial < 2000; trial++) begin
      @(negedge clk);
      term_even = trial < 4 ? {4{trial[0] ? 8'h80 : 8'h7f}} : $urandom;
      term_odd = trial < 4 ? {4{trial[1] ? 8'h80 : 8'h7f}} : $urandom;
      for (int p = 0; p < 2; p++) begin
        kernel_next_valid = 1'b1;
        kernel_next_odd = p[0];
        @(negedge clk);
        kernel_next_valid = 1'b0;
        kernel = {16'($signed($urandom_range(0, 14)) - 7), 16'($signed($urandom_range(0, 14)) - 7)};
        @(negedge clk);
        kernel = $urandom;
      end
      repeat (2) @(negedge clk);
      if (partial !== 48'd0) begin
        failures++;
        if (failures <= 10) $display("tb_two_term_rounding: FAIL zero kernels give partial %h for terms %h %h", partial, term_even, term_odd);
      end
      zero_partials++;
    end

    $display("tb_two_term_rounding: 65536 values checked, %0d round to zero, %0d zero-kernel sums checked", zero_values, zero_partials);
    if (failures == 0) $display("tb_two_term_rounding: PASS");
    else $display("tb_two_term_rounding: FAIL, %0d mismatches", failures);
    $finish;
  end

endmodule
