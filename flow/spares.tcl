# Seille-EQ spare cells

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# List the cells of one group
# The widest go first, so that they get the gaps nearest the grid point.
set group_cells {}
foreach {tag master_name} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    lappend group_cells [list $tag $master [$master getWidth]]
}
set group_cells [lsort -integer -decreasing -index 2 $group_cells]

# Find the places where no group may go
# Each SRAM is excluded with its row halo, and on its pin side with the room
# that is kept for hold buffers. Hard blockages, such as the keep-out, are
# excluded too.
lassign $macro_row_halo halo_x halo_y
set room [dbu $pin_edge_room]
set macro_zones {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set west [expr {[$box xMin] - [dbu $halo_x]}]
    set east [expr {[$box xMax] + [dbu $halo_x]}]
    if {[$inst getOrient] eq "MY"} {
        set east [expr {max($east, [$box xMax] + $room)}]
    } else {
        set west [expr {min($west, [$box xMin] - $room)}]
    }
    lappend macro_zones [list $west [expr {[$box yMin] - [dbu $halo_y]}] $east [expr {[$box yMax] + [dbu $halo_y]}]]
}
set hard_zones {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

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
# A point on an SRAM is replaced by a point beside each of its long sides,
# and a point in a hard blockage is dropped.
set core [$block getCoreArea]
set columns [expr {max(1, round([microns [$core dx]] / $spare_grid_pitch))}]
set rows [expr {max(1, round([microns [$core dy]] / $spare_grid_pitch))}]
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
puts [format "spares: grid of %d x %d tiles, %.2f x %.2f um: %d points, %d on SRAMs replaced by their sides, %d dropped" \
    $columns $rows [microns $step_x] [microns $step_y] [llength $grid_points] $split $dropped]

# Find the free gaps
# A row is free but for the fixed cells on it (taps and SRAMs with their
# zones) and the hard blockages. The SRAMs cut the rows, so the segments at
# one height are gathered.
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set gaps [dict create]
set gap_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach blocked [concat $fixed_boxes $macro_zones $hard_zones] {
        lassign $blocked x_min y_min x_max y_max
        if {$y_max <= [$box yMin] || $y_min >= [$box yMax]} {
            continue
        }
        set cut {}
        foreach span $free {
            lassign $span from to
            if {$x_max <= $from || $x_min >= $to} {
                lappend cut $span
                continue
            }
            if {$x_min > $from} {
                lappend cut [list $from $x_min]
            }
            if {$x_max < $to} {
                lappend cut [list $x_max $to]
            }
        }
        set free $cut
    }
    set orient [$row getOrient]
    set origin_x [lindex [$row getOrigin] 0]
    set kept {}
    foreach span $free {
        lassign $span from to
        set from [expr {$origin_x + (($from - $origin_x + $site_width - 1) / $site_width) * $site_width}]
        set to [expr {$origin_x + (($to - $origin_x) / $site_width) * $site_width}]
        if {$to > $from} {
            lappend kept [list $from $to $orient]
            incr gap_count
        }
    }
    if {[dict exists $gaps [$box yMin]]} {
        set kept [concat [dict get $gaps [$box yMin]] $kept]
    }
    dict set gaps [$box yMin] $kept
}
puts "spares: $gap_count free gaps in [dict size $gaps] rows of [llength [$block getRows]] segments"

# Place the groups
# Each cell takes the free spot nearest its grid point, and the gap it lands
# in is split around it.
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
            error "spares: no free gap near grid point [microns $point_x] [microns $point_y] for $tag"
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

# Create the spares and tie their inputs
# Every input of a group, the flops' clock, scan enable and scan input
# included, goes to the group's own tie-low cell, and the outputs stay open.
# The spares are fixed, so legalization moves the logic around them.
foreach spare $planned {
    lassign $spare name master x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
set spare_area 0.0
for {set index 0} {$index < $group_count} {incr index} {
    set net [odb::dbNet_create $block spare_${index}_low]
    foreach iterm [[$block findInst spare_${index}_tie] getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach spare $planned {
        if {[lindex $spare 5] != $index} {
            continue
        }
        set master [lindex $spare 1]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        foreach iterm [[$block findInst [lindex $spare 0]] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }
}

# Keep the spares and their tie nets from repair
# Repair would otherwise give every tied pin a tie cell of its own. The
# supply pins are joined first, since a kept cell takes no new connection.
global_connect
foreach spare $planned {
    [$block findInst [lindex $spare 0]] setDoNotTouch 1
}
for {set index 0} {$index < $group_count} {incr index} {
    [$block findNet spare_${index}_low] setDoNotTouch 1
}
puts [format "spares: %d groups, %d cells of %.1f um2" $group_count [llength $planned] $spare_area]

# Write the spare inventory
set handle [open $layout_dir/spares.txt w]
puts $handle "# Seille-EQ compact derivative spare cells, written by flow/spares.tcl"
puts $handle "# instance cell x_um y_um orientation group (x and y: placement origin)"
foreach spare $planned {
    lassign $spare name master x y orient spare_group
    puts $handle [format "%s %s %.3f %.3f %s %d" $name [$master getName] [microns $x] [microns $y] $orient $spare_group]
}
close $handle
puts "spares: wrote $layout_dir/spares.txt"
