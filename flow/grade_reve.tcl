# Seille-EQ rev E
#
# Every setting of rev E that differs from rev A stands here, stage by
# stage. The flow settings read this file after their own when FLOW_GRADE
# is reve, and make reads the constraints and the design description from
# it. The RTL is rev A's with the patches of rev C1, rev D, the low-power
# derivative and rev E, and the stage scripts are rev A's.

# Constraints
# Synthesis and the layout stages read rev A's flow target, whose output
# budget of 400 ps is tighter than rev B's 500 ps. Sign-off and the views
# read rev B's two modes.
set grade_func_sdc constraints/seille_eq_func_b.sdc
set grade_shift_sdc constraints/seille_eq_shift_b.sdc
set grade_flow_sdc constraints/seille_eq_flow.sdc
set shift_sdc [file join [file dirname [info script]] .. $grade_shift_sdc]
set grade_modes {func_e shift_e}
set grade_design design_reve.json

# Synthesis
set grade_synth_vt ""

# Floorplan
# The footprint, the keep-out and the SRAM places are rev A's, and every pin
# stands where rev B has it. The patched netlist and the spares may fill the
# frozen core within two points of the planned utilization.
set outline_tolerance 0.02
set pin_table [file join [file dirname [info script]] revb_pins.txt]
set output_pin_edge north
set output_pin_order [file join [file dirname [info script]] revb_pin_order.txt]

# Spare cells
# Rev C's group, on a grid of 20 um, placed after the chains are stitched.
set spare_grid_pitch 20.0
set spare_cells {
    inv0 INVx1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
    nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L
    aoi AOI22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L
    xor XOR2x2_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
    dff0 SDFHx1_ASAP7_75t_L dff1 SDFHx1_ASAP7_75t_L
    tie TIELOx1_ASAP7_75t_L
}

# Clock tree
# Each SRAM clock pin hangs behind a clock gate of its own, and each clock
# gate stands at the centroid of its sinks before the tree is built. The
# chains are ordered by leaf once the tree stands.
set sram_clock_gated 1
set clock_gates_at_sinks 1
set sram_clock_advance 0
set scan_order_by_leaf 1

# Scan
# The spares are placed after the stitching, and their names stay out of
# the scan plan as well.
lappend scan_exclude spare_*
