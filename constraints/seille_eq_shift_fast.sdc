# Seille-EQ scan shift mode, 1.1 GHz grade

source /opt/signoff/sdc.tcl

# Tester clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# Scan enable is held high by the tester while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode high bypasses the reset synchronizers, so the tester drives
# each domain's reset as a timed input.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Core clock ports
set core_ports [at_mean_arrival core_clk]
set core_inputs [get_ports {in_* core_rst_n}]
set core_outputs [get_ports out_*]
for {set bit 0} {$bit < 15} {incr bit} {
    lappend core_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_ports -max 2000 $core_inputs
set_input_delay {*}$core_ports -min 0 $core_inputs
set_output_delay {*}$core_ports -max 2000 $core_outputs
set_output_delay {*}$core_ports -min 0 $core_outputs

# Fabric clock ports
set host_ports [at_mean_arrival hclk]
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[15]}]
set host_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[15]}]
set_input_delay {*}$host_ports -max 2000 $host_inputs
set_input_delay {*}$host_ports -min 0 $host_inputs
set_output_delay {*}$host_ports -max 2000 $host_outputs
set_output_delay {*}$host_ports -min 0 $host_outputs

# Clock domain crossings
# No chain mixes the two clocks, and the functional crossings go through
# the bridge synchronizers, so every crossing is bounded by one core period
# and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
