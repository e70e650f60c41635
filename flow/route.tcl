# Seille-EQ routing

source [file join [file dirname [info script]] backend.tcl]
load_backend_stage 5_cts
set report_dir $layout_dir/reports
file mkdir $report_dir

# Route globally
estimate_parasitics -placement
set overflow [route_globally $report_dir/route_congestion_first.rpt]

# Repair on the global routes
estimate_parasitics -global_routing
repair_held_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Route globally again over the repaired cells
set overflow [route_globally $report_dir/route_congestion.rpt]
estimate_parasitics -global_routing
report_corner_slack
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format full_clock_expanded > $report_dir/groute_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -format full_clock_expanded > $report_dir/groute_hold_$corner.rpt
}
write_summary 6_1_groute $overflow

# Stop on overflow
# Detailed routing is not started on an overflowing die. The congestion
# report tells where the overflow is.
if {$overflow > 0} {
    error "route: $overflow tracks of overflow after global routing, see $report_dir/route_congestion.rpt"
}

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
set violations [drt::detailed_route_num_drvs]

# Fill every row
# Only plain fillers go in, since decap cells placed after routing can break
# spacing to the wires. The taps stay where they are.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Time the routed layout
extract_routed 6_route
report_corner_slack
foreach corner {slow fast} {
    report_clock_latency -clock core_clk -corner $corner
    report_checks -path_delay max -corner $corner -format full_clock_expanded > $report_dir/route_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -format full_clock_expanded > $report_dir/route_hold_$corner.rpt
}
report_design_area
write_summary 6_route $overflow $violations
save_routed_stage 6_route
