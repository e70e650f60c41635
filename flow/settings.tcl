# Seille-EQ layout settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
# RVT is read for the tap cell and the port driver of the constraints
set vt_tags {L SL R}
set macro_master fakeregfile_64x64

# Floorplan
set core_utilization 0.52
set core_aspect 1.5
set core_margin 2.16

# Outline, frozen with the RTL, in um
# The floorplan stops if the netlist fills this core to more than half a
# point away from the planned utilization.
set die_size {184.572 124.470}
set core_size {180.252 120.150}
set outline_tolerance 0.005

# Macro positions are planned on a core 192 um wide and scaled to the real one
set plan_core_width 192.0
set kernel_first_x 30.0
set kernel_pitch 30.0
set kernel_last_edge 130.0
set kernel_pattern *kernel*
set history_pattern *history*
set macro_channel 10.0
set history_column_gap 16.0
set pin_edge_room 3.0
set macro_row_halo {1.08 1.08}

# Keep-out at the north-east corner of the block
set keepout_size 20.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
# Rev A places every pin from its own pin table, with the equalized outputs
# on the east edge, so that a change of the netlist leaves its pins, and so
# rev B's, where they stand. A grade may place its pins from rev B's table,
# or by interface groups, with the outputs on the north edge in the order of
# a pin order file, which the floorplan check reads.
set pin_table [file join [file dirname [info script]] reva_pins.txt]
set output_pin_edge east
set output_pin_order ""
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_room 4.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set supply_pin_layer M9
# M5 straps of the core grid: width, spacing and pitch in um
set core_m5_straps {0.12 0.072 2.7}

# Scan
set scan_chain_count 16
set scan_host_chain 15
# The reset synchronizers stay out of the chains, as test_mode bypasses them
set scan_exclude {u_core_reset.* u_fabric_reset.*}
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L

# Placement
# The cells that synthesis may not use stay barred in repair.
set dont_use_cells {*_ASAP7_75t_R DFFHQx4* DFFLQ* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set place_density 0.60

# SLVT budget
# A level that names a share of SLVT logic cells, in percent, gets SLVT cells
# swapped back to LVT on its routed layout until it lies two points under it.
# Rev A's synthesis uses no SLVT, so it names none.
set slvt_limit_pct ""

# Spare cells
# A level with spares designed in names the grid pitch in um and the cells
# of one group, tag and master. Rev A has none.
set spare_grid_pitch ""
set spare_cells {}

# Scan shift constraints, which the routed-layout repair meets as well
set shift_sdc [file join [file dirname [info script]] .. constraints seille_eq_shift.sdc]

# Speed grade
# A grade's settings stand in flow/grade_NAME.tcl, stage by stage, and
# override the ones above. FLOW_GRADE names the grade; rev A has none.
set flow_grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
if {$flow_grade ne ""} {
    source [file join [file dirname [info script]] grade_$flow_grade.tcl]
}
