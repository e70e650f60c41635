# Seille-EQ rev C spare cells

source [file join [file dirname [info script]] backend.tcl]

set start_stage [expr {[info exists ::env(REVC_START)] ? $::env(REVC_START) : "8_revb"}]
set revc_stage 9_revc
set eco_mode func_b
puts "revc: $start_stage to $revc_stage with [file tail $sdc_file]"
load_backend_stage $start_stage
set block [ord::get_db_block]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Read the routed parasitics of rev B
foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $layout_dir/$start_stage.spef
}
report_corner_slack

# Record every cell of rev B
set cells_before [dict create]
set master_use [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set cells_before [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    dict incr master_use $master
}

# Choose the spare masters
# Each function takes the LVT master that the design uses most. The logic
# gates skip the dont-use list, while the flop is the scan flop of the
# chains, which that list bars from repair only.
proc most_used_master {pattern {allow_dont_use 0}} {
    global master_use dont_use_cells
    set best ""
    set best_count 0
    dict for {name count} $master_use {
        if {![regexp $pattern $name] || $count <= $best_count} {
            continue
        }
        set barred 0
        foreach barred_pattern $dont_use_cells {
            if {[string match $barred_pattern $name]} {
                set barred 1
            }
        }
        if {!$barred || $allow_dont_use} {
            set best $name
            set best_count $count
        }
    }
    if {$best eq ""} {
        error "revc: no master of the design matches $pattern"
    }
    return $best
}
set spare_masters [dict create]
foreach {function pattern allow_dont_use} {
    inv {^INVx\d+_ASAP7_75t_L$} 0
    nand {^NAND2x\d+_ASAP7_75t_L$} 0
    nor {^NOR2x\d+_ASAP7_75t_L$} 0
    aoi {^AOI22x\d+_ASAP7_75t_L$} 0
    oai {^OAI22x\d+_ASAP7_75t_L$} 0
    xor {^XOR2x\d+_ASAP7_75t_L$} 0
    buf {^BUFx\d+_ASAP7_75t_L$} 0
    dff {^SDFHx\d+_ASAP7_75t_L$} 1
    tie {^TIELOx\d+_ASAP7_75t_L$} 0
} {
    dict set spare_masters $function [most_used_master $pattern $allow_dont_use]
    puts "revc: $function spare is [dict get $spare_masters $function]"
}

# List the cells of one group
# The widest go first, so that they get the gaps nearest the grid point.
set group_cells {}
foreach {tag function} {inv0 inv inv1 inv nand0 nand nand1 nand nor0 nor nor1 nor aoi aoi oai oai xor xor buf buf
    dff0 dff dff1 dff tie tie} {
    set master [[ord::get_db] findMaster [dict get $spare_masters $function]]
    lappend group_cells [list $tag $master [$master getWidth]]
}
set group_cells [lsort -integer -decreasing -index 2 $group_cells]

# Find the places where no group may go
# Macros with their row halo and hard blockages, such as the keep-out, are
# excluded. The channels' soft blockages hold logic, so they take spares too.
lassign $macro_row_halo halo_x halo_y
set macro_zones {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_zones [list [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
            [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]]
    }
}
set hard_zones {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "revc: [llength $macro_zones] macros and [llength $hard_zones] hard blockages excluded"

proc zone_of {x y zones} {
    foreach zone $zones {
        lassign $zone x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return $zone
        }
    }
    return ""
}

# Lay the grid over the core
# The core is cut into tiles of about 20 um, and each tile's centre is a grid
# point. A point in a hard blockage is dropped. The SRAMs are narrow
# columns, so a point on one is replaced by a point beside each of its long
# sides. Dropped, or moved to one side, it leaves logic at the far corners
# 15 to 19 um from the nearest group.
set grid_pitch 20.0
set core [$block getCoreArea]
set columns [expr {max(1, round([microns [$core dx]] / $grid_pitch))}]
set rows [expr {max(1, round([microns [$core dy]] / $grid_pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set edge_margin [dbu 0.3]
set grid_points {}
set split 0
set dropped 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
        if {[zone_of $x $y $hard_zones] ne ""} {
            incr dropped
            continue
        }
        set zone [zone_of $x $y $macro_zones]
        if {$zone eq ""} {
            lappend grid_points [list $x $y]
            continue
        }
        incr split
        lassign $zone x_min y_min x_max y_max
        foreach side_x [list [expr {$x_min - $edge_margin}] [expr {$x_max + $edge_margin}]] {
            if {$side_x > [$core xMin] && $side_x < [$core xMax] && [zone_of $side_x $y $macro_zones] eq ""
                && [zone_of $side_x $y $hard_zones] eq ""} {
                lappend grid_points [list $side_x $y]
            }
        }
    }
}
puts [format "revc: grid of %d x %d tiles, %.2f x %.2f um: %d points, %d on macros replaced by their sides, %d dropped" \
    $columns $rows [microns $step_x] [microns $step_y] [llength $grid_points] $split $dropped]

# Find the free gaps
# Every free site of a row holds a filler, so runs of abutting fillers are
# the gaps. Each row keeps its gaps as {start end orientation}, and gaps in
# a hard blockage are left out.
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells} {
        continue
    }
    set box [$inst getBBox]
    dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gaps [dict create]
set gap_count 0
dict for {y spans} $fillers_by_row {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end orient
        if {[llength $merged] && [lindex $merged end 1] == $start && [lindex $merged end 2] eq $orient} {
            lset merged end 1 $end
        } else {
            lappend merged $span
        }
    }
    set kept {}
    foreach gap $merged {
        lassign $gap start end
        if {[zone_of $start $y $hard_zones] eq "" && [zone_of $end [expr {$y + $row_height}] $hard_zones] eq ""} {
            lappend kept $gap
            incr gap_count
        }
    }
    dict set gaps $y $kept
}
puts "revc: $gap_count free gaps in [dict size $gaps] rows"

# Place the groups
# Each cell takes the free spot nearest its grid point, and the gap it
# lands in is split around it.
set search_radius [dbu 10.0]
set planned {}
set group_count 0
foreach point $grid_points {
    lassign $point point_x point_y
    foreach cell $group_cells {
        lassign $cell tag master width
        set best ""
        dict for {y row_gaps} $gaps {
            set center_y [expr {$y + $row_height / 2}]
            if {abs($center_y - $point_y) > $search_radius} {
                continue
            }
            set index 0
            foreach gap $row_gaps {
                lassign $gap start end orient
                if {$end - $start >= $width} {
                    set x [expr {$point_x - $width / 2}]
                    set x [expr {max($start, min($end - $width, $x))}]
                    set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
                    set distance [expr {hypot($x + $width / 2 - $point_x, $center_y - $point_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $y $index $x $orient]
                    }
                }
                incr index
            }
        }
        if {$best eq ""} {
            error "revc: no free gap near grid point [microns $point_x] [microns $point_y] for $tag"
        }
        lassign $best distance y index x orient
        lassign [lindex [dict get $gaps $y] $index] start end
        set pieces {}
        if {$x > $start} {
            lappend pieces [list $start $x $orient]
        }
        if {$end > $x + $width} {
            lappend pieces [list [expr {$x + $width}] $end $orient]
        }
        dict set gaps $y [lreplace [dict get $gaps $y] $index $index {*}$pieces]
        lappend planned [list spare_${group_count}_$tag $master $x $y $orient $group_count]
    }
    incr group_count
}
puts "revc: $group_count groups, [llength $planned] spare cells planned"

# Remove the fillers under the spares
set spare_spans [dict create]
foreach spare $planned {
    lassign $spare name master x y
    dict lappend spare_spans $y [list $x [expr {$x + [$master getWidth]}]]
}
set cleared 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $spare_spans [$box yMin]]} {
        continue
    }
    foreach span [dict get $spare_spans [$box yMin]] {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
            odb::dbInst_destroy $inst
            incr cleared
            break
        }
    }
}
puts "revc: $cleared fillers removed under the spares"
global_route -start_incremental

# Create the spares and tie their inputs
# Every input of a group, the flops' clock, scan enable and scan input
# included, goes to the group's own tie-low cell, and the outputs stay
# open, so no spare loads a clock net or joins a chain.
set tie_nets {}
foreach spare $planned {
    lassign $spare name master x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
for {set index 0} {$index < $group_count} {incr index} {
    set tie [$block findInst spare_${index}_tie]
    set net [odb::dbNet_create $block spare_${index}_low]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach spare $planned {
        if {[lindex $spare 5] != $index} {
            continue
        }
        foreach iterm [[$block findInst [lindex $spare 0]] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }
    lappend tie_nets $net
}
global_connect
puts "revc: [llength $tie_nets] tie nets"

# Count what changed
# Only the spares may be new, and no cell of rev B may move, change size
# or go, fill aside.
set counts [dict create added 0 resized 0 moved 0 removed 0]
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        if {[string match spare_* $name]} {
            incr spare_count
            set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        } else {
            dict incr counts added
        }
        continue
    }
    lassign [dict get $cells_before $name] old_master old_location old_orient
    if {$old_master ne $master} {
        dict incr counts resized
    } elseif {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
        dict incr counts moved
    }
}
dict for {name value} $cells_before {
    if {[lindex $value 0] ni $filler_cells && [$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
puts "revc: $group_count groups, $spare_count spare cells; other cells [dict get $counts added] added,\
 [dict get $counts moved] moved, [dict get $counts resized] resized, [dict get $counts removed] removed"
if {[dict get $counts added] || [dict get $counts moved] || [dict get $counts resized] || [dict get $counts removed]} {
    error "revc: the ECO changed cells of rev B"
}

# Route the tie nets and fill again
global_route -end_incremental
detailed_route -output_drc $report_dir/${revc_stage}_drc.rpt \
    -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
set violations [drt::detailed_route_num_drvs]
set routed 0
foreach net $tie_nets {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "revc: $routed of [llength $tie_nets] tie nets routed, $violations router violations"
if {$routed != [llength $tie_nets]} {
    error "revc: [expr {[llength $tie_nets] - $routed}] tie nets have no wire"
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Time the layout on extracted wires
# The tie nets are constant, so timing must stay within 1 ps of rev B.
extract_routed $revc_stage
report_corner_slack
report_checks -path_delay min_max -group_path_count 20 -format end > $report_dir/${revc_stage}_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${revc_stage}_checks.rpt

# Write the spare inventory
set inventory $layout_dir/${revc_stage}_spares.txt
set handle [open $inventory w]
puts $handle "# Seille-EQ rev C spare cells, written by flow/eco_revc.tcl"
puts $handle "# instance cell x_um y_um orientation group (x and y: placement origin)"
foreach spare $planned {
    lassign $spare name master x y orient spare_group
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $handle [format "%s %s %.3f %.3f %s %d" $name [$master getName] [microns $x] [microns $y] [$inst getOrient] $spare_group]
}
close $handle
puts "revc: wrote $inventory"

write_summary $revc_stage none $violations

# Count the spares apart from the logic
# The summary's cells and area include them.
set handle [open $layout_dir/$revc_stage.summary a]
puts $handle "spare_cells = $spare_count"
puts $handle [format "spare_area_um2 = %.1f" $spare_area]
close $handle
puts [format "revc: %d spare cells of %.1f um2" $spare_count $spare_area]
set slack_keys {setup_worst_slack_ss_ps hold_worst_slack_ss_ps hold_worst_slack_ff_ps}
set shifted 0
foreach key $slack_keys {
    set before [summary_value $start_stage $key]
    set after [summary_value $revc_stage $key]
    puts [format "revc: %s %.1f ps in rev B, %.1f ps in rev C" $key $before $after]
    if {abs($after - $before) > 1.0} {
        incr shifted
    }
}
if {$shifted} {
    error "revc: $shifted slack figures moved by more than 1 ps from rev B"
}
save_routed_stage $revc_stage
