// Two-term kernel rounding

module seille_eq_two_term_rounding (
  input  logic [15:0] value,
  output logic        negative,
  output logic        first_enable,
  output logic [3:0]  first_shift,
  output logic        second_enable,
  output logic [3:0]  second_shift
);

  // Bit b of the magnitude weighs 2^(b-14), so the centres use bits 4 (2^-10) to 13 (2^-1)
  logic [15:0] magnitude;
  logic [13:3] one_above;
  logic [13:3] remainder;
  logic [13:3] remainder_above;
  logic [13:3] leading;
  logic [13:3] next;
  logic [13:0] first;
  logic [13:0] second;
  logic [13:0] promoted;
  logic [13:0] first_final;
  logic [13:0] second_final;
  logic        top;

  function automatic logic [3:0] encode(input logic [13:0] one_hot);
    logic [3:0] shift;
    shift = 4'd0;
    for (int b = 4; b < 14; b++) begin
      if (one_hot[b]) shift = shift | 4'(b - 4);
    end
    return shift;
  endfunction

  assign negative = value[15];
  assign magnitude[0] = value[0];

  for (genvar b = 1; b < 16; b++) begin : g_magnitude
    assign magnitude[b] = value[b] ^ (value[15] & |value[b-1:0]);
  end

  // Mark the highest set bit and the one below it
  for (genvar b = 3; b < 13; b++) begin : g_above
    assign one_above[b] = |magnitude[13:b+1];
  end

  assign one_above[13] = 1'b0;
  assign leading = magnitude[13:3] & ~one_above;
  assign remainder = magnitude[13:3] & ~leading;

  for (genvar b = 3; b < 13; b++) begin : g_next_above
    assign remainder_above[b] = |remainder[13:b+1];
  end

  assign remainder_above[13] = 1'b0;
  assign next = remainder & ~remainder_above;

  // A magnitude of 2^-11 to 2^-10 rounds to 2^-10, and below that to 0
  always_comb begin
    first = {leading[13:4], 4'd0};
    first[4] = leading[4] | leading[3];
  end

  // Round the rest to the nearer power of two, halfway up, and 2^-11 or more to 2^-10
  always_comb begin
    second = '0;
    second[4] = (next[4] & !magnitude[3]) | next[3];
    for (int b = 5; b < 14; b++) begin
      second[b] = (next[b] & !magnitude[b-1]) | (next[b-1] & magnitude[b-2]);
    end
  end

  // Two equal halves make the next power of two
  assign promoted = first & second;
  assign first_final = (first & ~promoted) | {promoted[12:0], 1'b0};
  assign second_final = second & ~first;

  // Every magnitude of 0.75 or more rounds to 0.75
  assign top = magnitude[15] | magnitude[14] | (magnitude[13] & magnitude[12]);

  always_comb begin
    if (top) begin
      first_enable = 1'b1;
      first_shift = 4'd9;
      second_enable = 1'b1;
      second_shift = 4'd8;
    end else begin
      first_enable = |first_final;
      first_shift = encode(first_final);
      second_enable = |second_final;
      second_shift = encode(second_final);
    end
  end

endmodule
