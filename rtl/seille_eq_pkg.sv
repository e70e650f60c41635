// Seille-EQ package

package seille_eq_pkg;

  // Filter size
  localparam int LINEAR_TAPS = 5;
  localparam int UNITS = 16;
  localparam int LINEAR_SLOTS = 8;
  localparam int NONLINEAR_UNITS = 8;
  localparam int PRODUCTS = 8;

  // Kernel SRAM and half of unit u
  function automatic int unit_bank(int unit);
    return 4 * (unit / 8) + unit % 4;
  endfunction

  function automatic int unit_half(int unit);
    return (unit / 4) % 2;
  endfunction

  // Adaptation
  localparam int D = 8;
  localparam int H = 16;

  // Pipeline, in cycles after the accepting edge
  localparam int KERNEL_LATENCY = 2;
  localparam int PHASE_OFFSET = 8;
  localparam int OUT_LATENCY = 18;
  localparam int ERROR_LATENCY = 22;

  // Number formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int KERNEL_WIDTH = 16;
  localparam int TERM_WIDTH = 16;
  localparam int PARTIAL_WIDTH = 24;
  localparam int OUTPUT_WIDTH = 14;
  localparam int ERROR_WIDTH = 15;
  localparam int REGRESSOR_WIDTH = 8;
  localparam int PROFILE_ENTRY_WIDTH = 7;

  // Product table columns
  localparam int A_STREAM = 0;
  localparam int A_DELAY = 1;
  localparam int B_STREAM = 2;
  localparam int B_DELAY = 3;
  localparam int C_STREAM = 4;
  localparam int C_DELAY = 5;

  // Products x_a * x_b * conj(x_c), one row each
  localparam int PRODUCT_TABLE [PRODUCTS][6] = '{
    '{0, 1, 0, 1, 0, 1},
    '{1, 1, 1, 1, 1, 1},
    '{0, 1, 1, 1, 1, 1},
    '{1, 1, 0, 1, 0, 1},
    '{0, 2, 0, 1, 0, 1},
    '{1, 2, 1, 1, 1, 1},
    '{0, 1, 0, 1, 1, 1},
    '{1, 1, 1, 1, 0, 1}
  };

  // Find the deepest sample delay the products use
  function automatic int product_depth();
    int depth;
    depth = 1;
    for (int j = 0; j < PRODUCTS; j++) begin
      if (PRODUCT_TABLE[j][A_DELAY] + 1 > depth) depth = PRODUCT_TABLE[j][A_DELAY] + 1;
      if (PRODUCT_TABLE[j][B_DELAY] + 1 > depth) depth = PRODUCT_TABLE[j][B_DELAY] + 1;
      if (PRODUCT_TABLE[j][C_DELAY] + 1 > depth) depth = PRODUCT_TABLE[j][C_DELAY] + 1;
    end
    return depth;
  endfunction

  localparam int PRODUCT_DEPTH = product_depth();

  // Slicer constellations by code
  localparam int SLICER_HALF_LEVELS [8] = '{1, 2, 3, 4, 6, 8, 12, 16};
  localparam int SLICER_CORNER [8] = '{0, 0, 1, 0, 2, 0, 4, 0};
  localparam logic [3:0] SLICER_RESET_SHIFT [8] = '{4'd12, 4'd11, 4'd10, 4'd10, 4'd9, 4'd9, 4'd8, 4'd8};

endpackage
