# Seille-EQ congestion map

source [file join [file dirname [info script]] backend.tcl]
load_backend_stage 5_cts
set report_dir $layout_dir/reports
file mkdir $report_dir

# Route globally as the routing stage first does
estimate_parasitics -placement
set overflow [route_globally $report_dir/maps_congestion.rpt]

# Write the route segments that the map is drawn from
write_global_route_segments $layout_dir/maps.segments
puts "maps: overflow $overflow, segments in $layout_dir/maps.segments"
