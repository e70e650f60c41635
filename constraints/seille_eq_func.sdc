# Seille-EQ functional mode

source /opt/signoff/sdc.tcl

# Sample input budget
# The flow sets sample_input_ps to 550 before it reads this file, so that the
# layout already meets the rev B budget. Sign-off reads the rev A budget.
if {![info exists sample_input_ps]} {
    set sample_input_ps 400
}

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macro has only a typical view, so its delays get twice the
# derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Test controls
# Scan enable and test mode are held low by the tester in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode low selects the reset synchronizers over their bypass.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# A timing view for the top level is written without the driver, because
# the top times its own drivers; the view script sets views_for_top.
if {![info exists ::views_for_top] || !$::views_for_top} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Sample inputs, west edge
set core_ports [at_mean_arrival core_clk]
set_input_delay {*}$core_ports -max $sample_input_ps [get_ports in_*]
set_input_delay {*}$core_ports -min 0 [get_ports in_*]

# Equalized outputs, east edge
set_output_delay {*}$core_ports -max 400 [get_ports out_*]
set_output_delay {*}$core_ports -min 0 [get_ports out_*]

# Core scan chains
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 15} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_ports -max 400 $core_scan_in
set_input_delay {*}$core_ports -min 0 $core_scan_in
set_output_delay {*}$core_ports -max 400 $core_scan_out
set_output_delay {*}$core_ports -min 0 $core_scan_out

# AHB-Lite, south edge
set host_ports [at_mean_arrival hclk]
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set host_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$host_ports -max 1000 $host_inputs
set_input_delay {*}$host_ports -min 0 $host_inputs
set_output_delay {*}$host_ports -max 1000 $host_outputs
set_output_delay {*}$host_ports -min 0 $host_outputs

# Fabric scan chain
set_input_delay {*}$host_ports -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$host_ports -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$host_ports -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$host_ports -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets are asserted asynchronously and reach only the first stages of
# their synchronizers, so they get a bound of one core period and no hold
# check. The bound also covers the AHB slave, which reads the fabric
# synchronizer's second stage to stop within the cycle in which hresetn falls.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# Clock domain crossings
# Only the bridge handshakes, their held data and the reset status cross,
# each through a synchronizer, so every crossing is bounded by one core
# period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
