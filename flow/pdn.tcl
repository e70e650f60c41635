# Seille-EQ power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 2_scan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Each layer's straps are centred on the core, as the procedure centred says
set core [[ord::get_db_block] getCoreArea]

# Core grid
# Rails on M1 and M2 feed M5 straps. M6 and M7 form the mesh, and M8 and M9
# carry nothing but power, with the block's supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $core_m5_straps m5_width m5_spacing m5_pitch
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [centred [$core dx] $m5_width $m5_spacing $m5_pitch]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [centred [$core dy] 0.288 0.096 5.4]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 \
    -offset [centred [$core dx] 0.544 0.256 10.8]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 \
    -offset [centred [$core dy] 1.6 1.6 7.2]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 7.2 \
    -offset [centred [$core dx] 1.6 1.6 7.2]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the vias above M6
# The stock via arrays between M6 and M7 stand too close for V6 spacing, and
# those between M8 and M9 break the layout stream, so both get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps cross each SRAM to pick up its M4 supply rails, clear of the pin
# edge on either side.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -orient {R0 MY} -halo {1.0 0.5 1.0 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.8 -offset 1.4
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
global_connect

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
