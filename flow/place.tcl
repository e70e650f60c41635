# Seille-EQ placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn
set_dont_use $dont_use_cells
set report_dir $layout_dir/reports
file mkdir $report_dir

# Place globally
global_placement -timing_driven -density $place_density
save_stage 4_1_global

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place the spare cells
# They go in after stitching, so that no chain takes a spare flop.
if {$spare_grid_pitch ne ""} {
    source [file join [file dirname [info script]] spares.tcl]
}

# Buffer the ports
# Every port but the clocks gets a buffer of its own beside its pin, so that
# the top level sees one known load or driver on each.
buffer_ports -inputs -outputs

# Repair and legalize
# Repair also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

# Check the supply pins
set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$iterm getName]
        }
    }
}
puts "place: [llength $unconnected] supply pins unconnected"

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -format full_clock_expanded > $report_dir/place_setup.rpt
foreach clock {core_clk hclk} {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -format full_clock_expanded \
        >> $report_dir/place_setup.rpt
}
check_setup -verbose > $report_dir/place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report_dir/place_unconstrained.rpt
set unconstrained [file size $report_dir/place_unconstrained.rpt]
puts "place: timing in $report_dir/place_setup.rpt, constraint checks in place_check_setup.rpt"

# Estimate congestion
global_route -allow_congestion -verbose

save_stage 4_place

# Stop on what CI must not pass
if {[llength $unconnected]} {
    error "place: unconnected supply pins, such as [lrange $unconnected 0 4]"
}
if {$unconstrained} {
    error "place: unconstrained endpoints, see $report_dir/place_unconstrained.rpt"
}
