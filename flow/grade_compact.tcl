# Seille-EQ compact derivative
#
# Every setting of the compact derivative that differs from rev A stands
# here, stage by stage. The flow settings read this file after their own
# when FLOW_GRADE is compact. The RTL, the period and the synthesis settings
# are rev A's, and the stage scripts too.

# Constraints
# Synthesis and the layout stages read rev A's flow target, whose output
# budget of 400 ps is tighter than rev B's 500 ps. Sign-off and the views
# read rev B's two modes.
set grade_func_sdc constraints/seille_eq_func_b.sdc
set grade_shift_sdc constraints/seille_eq_shift_b.sdc
set grade_flow_sdc constraints/seille_eq_flow.sdc
set shift_sdc [file join [file dirname [info script]] .. $grade_shift_sdc]
set grade_modes {func_compact shift_compact}
set grade_design design.json

# Synthesis
set grade_synth_vt ""

# Outline
# 60% of a 3:2 core: 415 rows of 3,111 sites. The netlist must fill it
# within half a point of the plan.
set core_utilization 0.60
set die_size {172.314 116.370}
set core_size {167.994 112.050}
set outline_tolerance 0.005

# SRAM rows
# The kernel columns are planned on the real core. The first stands 20 um
# in, so that the west strip holds the sample inputs' logic and the south
# edge keeps a stretch west of it for the test ports. A 27 um pitch leaves
# 18.6 um between columns, and the last column ends west of the channel to
# the history block.
set plan_core_width 167.994
set kernel_first_x 20.0
set kernel_pitch 27.0
set kernel_last_edge 112.0

# Pins
# The outputs stand on the north edge west of the keep-out, in rev B's pin
# order, and the other groups on rev A's edges.
set pin_table ""
set output_pin_edge north
set output_pin_order [file join [file dirname [info script]] revb_pin_order.txt]

# Placement
# The cells fill about 62% of the free rows before the tree and repair.
set place_density 0.70

# Spare cells
# Groups on a grid of about 20 um, placed after the chains are stitched.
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
