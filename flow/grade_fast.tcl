# Seille-EQ 1.1 GHz grade
#
# Every setting of the grade that differs from rev A stands here, stage by
# stage. The flow settings read this file after their own when FLOW_GRADE is
# fast, and make reads the constraints and the synthesis settings from it.
# The stage scripts are rev A's.

# Constraints
# The core clock runs at 909 ps. The port budgets are rev B's scaled to the
# period: sample inputs 500 ps, equalized outputs 455 ps, AHB-Lite 1.0 ns.
# Crossings and resets are bounded by one core period. The flow times the
# functional mode itself, with no tighter target of its own.
set grade_func_sdc constraints/seille_eq_func_fast.sdc
set grade_shift_sdc constraints/seille_eq_shift_fast.sdc
set grade_flow_sdc constraints/seille_eq_func_fast.sdc
set shift_sdc [file join [file dirname [info script]] .. $grade_shift_sdc]
set grade_modes {func_fast shift_fast}

# Synthesis
# SLVT joins LVT, so that synthesis puts the fast flavour on the paths that
# need it at 909 ps. LVT stays first and gives the flops.
set grade_synth_vt SLVT

# SLVT budget of the grade
# The tree stage's setup repair swaps cells to SLVT across the design, more
# than its paths need, so the routed-layout repair swaps back the cells with
# the most slack.
set slvt_limit_pct 32

# Floorplan
# The footprint, the keep-out and the SRAM places are rev A's. The netlist
# of the grade has its own area, so it may fill the frozen core within two
# points of the planned utilization. Every pin stands where rev B has it,
# placed by this stage from rev B's pin table: the outputs on the north edge
# west of the keep-out in the order of the pin order file, the samples on
# the west edge, AHB-Lite, clocks and test ports on the south edge.
set outline_tolerance 0.02
set pin_table [file join [file dirname [info script]] revb_pins.txt]
set output_pin_edge north
set output_pin_order [file join [file dirname [info script]] revb_pin_order.txt]
