// Sample capture and symbol sequencer

module seille_eq_capture
  import seille_eq_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [11:0]  in_s0_i,
  input  logic [11:0]  in_s0_q,
  input  logic [11:0]  in_s1_i,
  input  logic [11:0]  in_s1_q,
  input  logic [3:0]   ctrl_profile,
  input  logic         ctrl_freeze,
  input  logic [111:0] profile_table,
  output logic [23:0]  sample_0,
  output logic [23:0]  sample_1,
  output logic         accept,
  output logic [11:1]  symbol_stage,
  output logic         accept_pulse,
  output logic         drop_pulse,
  output logic         ph_valid,
  output logic [1:0]   ph_phase,
  output logic [3:0]   ph_sym,
  output logic [3:0]   ph_profile,
  output logic         ph_freeze,
  output logic         kernel_next_valid,
  output logic [1:0]   kernel_next_phase,
  output logic [3:0]   result_sym,
  output logic [2:0]   result_code,
  output logic [3:0]   result_shift
);

  logic       valid_q;
  logic [3:0] profile_q;
  logic       freeze_q;
  logic [1:0] spacing;
  logic [3:0] symbol_count;
  logic [6:0] accept_entry;
  logic [3:0] early_sym;
  logic [3:0] early_profile;
  logic       early_freeze;
  logic [6:0] early_entry;
  logic [3:0] middle_sym;
  logic [3:0] middle_profile;
  logic       middle_freeze;
  logic [6:0] middle_entry;
  logic [6:0] phase_entry;

  // Register the sample bus at the pins
  always_ff @(posedge clk) begin
    sample_0 <= {in_s0_q, in_s0_i};
    sample_1 <= {in_s1_q, in_s1_i};
    profile_q <= ctrl_profile;
    freeze_q <= ctrl_freeze;
  end

  always_ff @(posedge clk) begin
    if (rst) valid_q <= 1'b0;
    else valid_q <= in_valid;
  end

  // Check the four-cycle spacing
  assign accept = valid_q && spacing == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= 2'd0;
      accept_pulse <= 1'b0;
      drop_pulse <= 1'b0;
      symbol_count <= 4'd0;
      symbol_stage <= '0;
    end else begin
      if (accept) spacing <= 2'd3;
      else if (spacing != 2'd0) spacing <= spacing - 2'd1;
      accept_pulse <= accept;
      drop_pulse <= valid_q && !accept;
      if (accept) symbol_count <= symbol_count + 4'd1;
      symbol_stage <= {symbol_stage[10:1], accept};
    end
  end

  // Read the slicer entry of the profile as the symbol is accepted
  assign accept_entry = profile_table[PROFILE_ENTRY_WIDTH*profile_q +: PROFILE_ENTRY_WIDTH];

  // Carry the symbol tags to the first phase in hops, since a symbol may follow four cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      early_sym <= 4'd0;
      early_profile <= 4'd0;
      early_freeze <= 1'b1;
      early_entry <= 7'd0;
      middle_sym <= 4'd0;
      middle_profile <= 4'd0;
      middle_freeze <= 1'b1;
      middle_entry <= 7'd0;
      ph_sym <= 4'd0;
      ph_profile <= 4'd0;
      ph_freeze <= 1'b1;
      phase_entry <= 7'd0;
    end else begin
      if (accept) begin
        early_sym <= symbol_count;
        early_profile <= profile_q;
        early_freeze <= freeze_q;
        early_entry <= accept_entry;
      end
      if (symbol_stage[4]) begin
        middle_sym <= early_sym;
        middle_profile <= early_profile;
        middle_freeze <= early_freeze;
        middle_entry <= early_entry;
      end
      if (symbol_stage[PHASE_OFFSET-1]) begin
        ph_sym <= middle_sym;
        ph_profile <= middle_profile;
        ph_freeze <= middle_freeze;
        phase_entry <= middle_entry;
      end
    end
  end

  // Sequence the four phases
  always_ff @(posedge clk) begin
    if (rst) begin
      ph_valid <= 1'b0;
      ph_phase <= 2'd0;
      kernel_next_valid <= 1'b0;
      kernel_next_phase <= 2'd0;
    end else begin
      ph_valid <= |symbol_stage[PHASE_OFFSET+2:PHASE_OFFSET-1];
      ph_phase <= {|symbol_stage[PHASE_OFFSET+2:PHASE_OFFSET+1], symbol_stage[PHASE_OFFSET] | symbol_stage[PHASE_OFFSET+2]};
      kernel_next_valid <= ph_valid;
      kernel_next_phase <= ph_phase;
    end
  end

  // Hold the slicer tags while the merge tree adds both outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      result_sym <= 4'd0;
      result_code <= 3'd0;
      result_shift <= 4'd0;
    end else if (ph_valid && ph_phase == 2'd3) begin
      result_sym <= ph_sym;
      result_code <= phase_entry[2:0];
      result_shift <= phase_entry[6:3];
    end
  end

endmodule
