# Seille-EQ low-power derivative
#
# Every setting of the low-power derivative that differs from rev A stands
# here, stage by stage. The flow settings read this file after their own
# when FLOW_GRADE is lp, and make reads the constraints and the design
# description from it. The RTL is rev A's with the power patches of
# eco/lp/, and the stage scripts are rev A's.

# Constraints
# Synthesis and the layout stages read rev A's flow target, whose output
# budget of 400 ps is tighter than rev B's 500 ps. Sign-off and the views
# read rev B's two modes.
set grade_func_sdc constraints/seille_eq_func_b.sdc
set grade_shift_sdc constraints/seille_eq_shift_b.sdc
set grade_flow_sdc constraints/seille_eq_flow.sdc
set shift_sdc [file join [file dirname [info script]] .. $grade_shift_sdc]
set grade_modes {func_lp shift_lp}
set grade_design design_lp.json

# Synthesis
set grade_synth_vt ""

# Floorplan
# The footprint, the keep-out and the SRAM places are rev A's. The patched
# netlist has its own area, so it may fill the frozen core within two points
# of the planned utilization. Every pin stands where rev B has it.
set outline_tolerance 0.02
set pin_table [file join [file dirname [info script]] revb_pins.txt]
set output_pin_edge north
set output_pin_order [file join [file dirname [info script]] revb_pin_order.txt]

# Clock tree
# Each SRAM clock pin hangs behind a clock gate of its own.
set sram_clock_gated 1

# Each clock gate stands at the centroid of its sinks before the tree is
# built, and each SRAM's gate is then clocked one level up the tree.
set clock_gates_at_sinks 1
set sram_clock_advance 1
set scan_order_by_leaf 1
