# Seille-EQ rev B output ECO

source [file join [file dirname [info script]] backend.tcl]

set start_stage [expr {[info exists ::env(REVB_START)] ? $::env(REVB_START) : "7_eco"}]
set revb_stage 8_revb
set eco_mode func_b
puts "revb: $start_stage to $revb_stage with [file tail $sdc_file]"
load_backend_stage $start_stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Read the routed parasitics of rev A
foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $layout_dir/$start_stage.spef
}

# Report the port paths of each corner
proc report_ports {name} {
    global report_dir
    foreach corner {slow fast} {
        set file_name $report_dir/${name}_$corner.rpt
        report_checks -path_delay min_max -corner $corner -to [get_ports out_*] -format end -group_path_count 60 > $file_name
        report_checks -path_delay min_max -corner $corner -from [get_ports in_*] -format end -group_path_count 60 >> $file_name
    }
}

# Print the worst slack of the output and sample ports
proc port_slacks {label} {
    foreach corner {slow fast} {
        foreach {group ports option} [list outputs [get_ports out_*] -to inputs [get_ports in_*] -from] {
            set setup [lindex [find_timing_paths -path_delay max -scenes $corner $option $ports] 0]
            set hold [lindex [find_timing_paths -path_delay min -scenes $corner $option $ports] 0]
            puts [format "revb: %s %s %s: setup %.1f ps at %s, hold %.1f ps at %s" $label $corner $group \
                [expr {[$setup slack] * 1e12}] [get_full_name [$setup pin]] \
                [expr {[$hold slack] * 1e12}] [get_full_name [$hold pin]]]
        }
    }
}
port_slacks before
report_ports ${revb_stage}_before

# Record every cell of rev A
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Read the pin order
# The file lists every output port once, west to east.
set order_file [file join [file dirname [info script]] revb_pin_order.txt]
set order {}
set handle [open $order_file]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    lappend order $line
}
close $handle
set outputs {}
foreach bterm [$block getBTerms] {
    if {[string match out_* [$bterm getName]]} {
        lappend outputs [$bterm getName]
    }
}
if {[lsort $order] ne [lsort $outputs] || [llength [lsort -unique $order]] != [llength $order]} {
    error "revb: $order_file must list each of the [llength $outputs] output ports exactly once"
}
puts "revb: [llength $order] output pins in the order of [file tail $order_file]"

# Find the free stretch of the north edge
# It starts east of the kernel SRAMs on the north edge, and of the planned
# line for them, and ends at the keep-out, with the corner room on both sides.
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set scale [expr {[microns [$core dx]] / $plan_core_width}]
set span_west [expr {[$core xMin] + [dbu [expr {$scale * $kernel_last_edge}]]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > [$core yMax] - $row_height} {
        set span_west [expr {max($span_west, [[$inst getBBox] xMax])}]
    }
}
set span_west [expr {$span_west + [dbu $pin_corner_room]}]
set span_east [expr {[$die xMax] - [dbu $keepout_size] - [dbu $pin_corner_room]}]
puts [format "revb: north edge free from %.3f to %.3f um" [microns $span_west] [microns $span_east]]

# Choose the pin tracks
# Tracks under the M5 straps of the grid are skipped, so that each pin can
# drop straight down on its own layer.
set pin_layer [$tech findLayer $pin_layer_vertical]
set pin_width [$pin_layer getWidth]
set pin_spacing [$pin_layer getSpacing]
set grid [$block findTrackGrid $pin_layer]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $pin_layer && [$box yMax] >= [$core yMax] - [dbu 10.0]} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set tracks {}
set first [expr {($span_west - $track_origin + $track_step - 1) / $track_step}]
for {set index $first} {$track_origin + $index * $track_step <= $span_east} {incr index} {
    set x [expr {$track_origin + $index * $track_step}]
    set low [expr {$x - $pin_width / 2 - $pin_spacing}]
    set high [expr {$x + $pin_width / 2 + $pin_spacing}]
    set free 1
    foreach strap $straps {
        if {$high > [lindex $strap 0] && $low < [lindex $strap 1]} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend tracks $x
    }
}
set pin_count [llength $order]
if {[llength $tracks] < 2 * $pin_count} {
    error "revb: [llength $tracks] free tracks on the north edge for $pin_count pins"
}
puts "revb: [llength $tracks] free $pin_layer_vertical tracks, [llength $straps] strap shapes skipped"

# Place the pins
# Spread evenly over the free tracks, every pin has room for its wire and
# the top level can reach each one from above.
set pin_x [dict create]
for {set index 0} {$index < $pin_count} {incr index} {
    set name [lindex $order $index]
    set x [lindex $tracks [expr {round(double($index) * ([llength $tracks] - 1) / ($pin_count - 1))}]]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [microns $x] [microns [$die yMax]]] \
        -force_to_die_boundary
    set bterm [$block findBTerm $name]
    dict set pin_x $name [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
}
set placed_order [lmap entry [lsort -integer -index 1 [lmap name $order {list $name [dict get $pin_x $name]}]] {lindex $entry 0}]
if {$placed_order ne $order} {
    error "revb: the pins came out in another order than [file tail $order_file]"
}
puts [format "revb: pins from %.3f to %.3f um on %s" [microns [dict get $pin_x [lindex $order 0]]] \
    [microns [dict get $pin_x [lindex $order end]]] $pin_layer_vertical]

# Find the port buffers
# Each output is driven by its own buffer, as placement put it in.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "revb: net [$net getName] has no driver"
}
set port_buffers [dict create]
foreach name $order {
    set inst [[net_driver [[$block findBTerm $name] getNet]] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        error "revb: $name is driven by [$inst getName], which is no buffer"
    }
    dict set port_buffers $name $inst
}

# Clear the fillers under the new pins
# Only the strip that the port buffers move into loses its fillers, so that
# the rest of the fill stays as rev A has it.
set strip [list [expr {$span_west - [dbu $pin_corner_room]}] [expr {[$core yMax] - 4 * $row_height}] \
    [expr {$span_east + [dbu $pin_corner_room]}] [$core yMax]]
set cleared 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [lindex $strip 0] && [$box xMin] < [lindex $strip 2] && [$box yMax] > [lindex $strip 1]} {
        odb::dbInst_destroy $inst
        incr cleared
    }
}
puts "revb: $cleared fillers cleared below the north pins"
global_route -start_incremental

# Move the port buffers below their pins
dict for {name inst} $port_buffers {
    set width [[$inst getMaster] getWidth]
    set x [expr {[dict get $pin_x $name] - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $x [expr {[$core yMax] - $row_height}]
}

# Legalize the changed cells alone
# Every other placed cell is locked meanwhile, so that only these move.
proc legalize {movable} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set changed [dict values $port_buffers]
legalize $changed

# Time the moved nets on estimated wires
# The moved nets lose their extracted parasitics with their wires, so they
# are estimated from placement until they are routed again.
estimate_parasitics -placement
port_slacks moved

# Add repeaters where the output paths need them
# A path that misses the margin, or a net over a slew, capacitance or
# fanout limit, gets a repeater halfway between the driver and the port
# buffer. The margin covers the step from estimated to extracted wires.
set repeater_cell BUFx4_ASAP7_75t_L
set repeater_margin 20.0
set repeaters 0
dict for {name buffer} $port_buffers {
    set input [$buffer findITerm A]
    set net [$input getNet]
    set driver [net_driver $net]
    set slack [get_property [get_ports $name] slack_max]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets [$net getName]]}
    if {$slack >= $repeater_margin && ![regexp {VIOLATED} $limits]} {
        continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$buffer getLocation] buffer_x buffer_y
    set location [list [microns [expr {($driver_x + $buffer_x) / 2}]] [microns [expr {($driver_y + $buffer_y) / 2}]]]
    insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [$buffer getName]/A] \
        -location $location -buffer_name revb_repeater_$repeaters -net_name revb_repeater_net_$repeaters
    lappend changed [[net_driver [[$buffer findITerm A] getNet]] getInst]
    puts [format "revb: repeater before %s, slack %.1f ps" [$buffer getName] $slack]
    incr repeaters
}
puts "revb: $repeaters repeaters added"
if {$repeaters} {
    legalize $changed
    estimate_parasitics -placement
    port_slacks repeated
}

# Check the output holds
# Moving the port buffers only adds delay, so a hold miss here means that
# something else went wrong.
foreach corner {slow fast} {
    set hold [lindex [find_timing_paths -path_delay min -scenes $corner -to [get_ports out_*]] 0]
    if {[$hold slack] < 0} {
        error [format "revb: hold misses by %.1f ps at %s, %s corner" [expr {-[$hold slack] * 1e12}] [get_full_name [$hold pin]] $corner]
    }
}

# Count what changed
# A clock cell or any other cell outside the ECO's own list stops the stage.
set counts [dict create added 0 resized 0 moved 0 removed 0]
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        dict incr counts added
    } else {
        lassign [dict get $cells_before $name] old_master old_location old_orient
        if {$old_master ne $master} {
            dict incr counts resized
        } elseif {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
            dict incr counts moved
        } else {
            continue
        }
    }
    if {$inst ni $changed} {
        error "revb: $name changed, but the ECO did not edit it"
    }
    lappend touched $inst
}
dict for {name value} $cells_before {
    if {[lindex $value 0] ni $filler_cells && [$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
puts "revb: touched [llength $touched]: [dict get $counts added] added, [dict get $counts resized] resized,\
 [dict get $counts moved] moved, [dict get $counts removed] removed"
if {[dict get $counts removed]} {
    error "revb: the ECO removed cells"
}

# Clear the wires of every touched net
# The router then routes these nets afresh, and keeps all other wires.
set rerouted {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $rerouted} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $net
    }
}
puts "revb: [llength $rerouted] nets to route again"
global_route -end_incremental

# Route the touched nets and fill again
detailed_route -output_drc $report_dir/${revb_stage}_drc.rpt \
    -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
set violations [drt::detailed_route_num_drvs]
filler_placement $filler_cells
global_connect
check_placement -verbose

# Time the ECO on extracted wires
extract_routed $revb_stage
port_slacks after
report_ports ${revb_stage}_after
report_corner_slack
report_checks -path_delay min_max -group_path_count 20 -format end > $report_dir/${revb_stage}_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${revb_stage}_checks.rpt

# Write the touched cells
set handle [open $layout_dir/${revb_stage}_touched.txt w]
puts $handle "# added [dict get $counts added] resized [dict get $counts resized] moved [dict get $counts moved]"
foreach inst $touched {
    puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle

write_summary $revb_stage none $violations
save_routed_stage $revb_stage
