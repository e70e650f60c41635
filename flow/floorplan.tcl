# Seille-EQ floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the design
read_layout_views
read_timing_views
read_verilog $netlist_file
link_design seille_eq
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Sum the synthesized area
# Flops are swapped for their scan twins after the floorplan, so the core is
# sized for the area after that swap.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set twin_area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

# Find the SRAMs
set kernels [dict create]
set histories [dict create]
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $macro_master} {
        error "floorplan: unexpected macro $name"
    }
    if {[string match $kernel_pattern $name] && [regexp {kernel\D*(\d+)} $name -> index]} {
        dict set kernels [scan $index %d] $inst
    } elseif {[string match $history_pattern $name] && [regexp {history\D*(\d+)} $name -> index]} {
        dict set histories [scan $index %d] $inst
    } else {
        error "floorplan: SRAM $name is neither a kernel nor a history SRAM"
    }
}
if {[lsort -integer [dict keys $kernels]] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: expected kernel SRAMs 0 to 7, found [lsort -integer [dict keys $kernels]]"
}
if {[lsort -integer [dict keys $histories]] ne {0 1 2 3}} {
    error "floorplan: expected history SRAMs 0 to 3, found [dict keys $histories]"
}

# Size the core
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $core_utilization}]
set needed_rows [expr {round(sqrt($core_area / $core_aspect) / [microns $row_height])}]
set needed_height [expr {$needed_rows * $row_height}]
set needed_sites [expr {round($core_aspect * $needed_height / $site_width)}]
set needed_width [expr {$needed_sites * $site_width}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2 (%d)" \
    $cell_area $scan_growth $macro_area [llength $macros]]
puts [format "floorplan: at %.0f%% the netlist needs a core of %.3f x %.3f um (%d rows of %d sites)" \
    [expr {100.0 * $core_utilization}] [microns $needed_width] [microns $needed_height] $needed_rows $needed_sites]

# Take the frozen outline
# A netlist whose utilization in it strays from the plan stops here, so
# that the outline never moves with the netlist.
set core_width [dbu [lindex $core_size 0]]
set core_height [dbu [lindex $core_size 1]]
set margin [dbu $core_margin]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
if {$die_width != [dbu [lindex $die_size 0]] || $die_height != [dbu [lindex $die_size 1]]} {
    error "floorplan: die $die_size is not the core $core_size with a $core_margin um inset"
}
if {$core_width % $site_width != 0 || $core_height % $row_height != 0} {
    error "floorplan: core $core_size is not a whole number of sites and rows"
}
set utilization [expr {($cell_area + $scan_growth + $macro_area) * 1e6 / ($core_width * double($core_height))}]
if {abs($utilization - $core_utilization) > $outline_tolerance} {
    error [format "floorplan: the netlist fills %.1f%% of the frozen core, not %.0f%%; it needs %.3f x %.3f um" \
        [expr {100.0 * $utilization}] [expr {100.0 * $core_utilization}] [microns $needed_width] [microns $needed_height]]
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: frozen core %.3f x %.3f um, die %.3f x %.3f um" \
    [microns $core_width] [microns $core_height] [microns $die_width] [microns $die_height]]
puts [format "floorplan: utilization %.1f%% of the core after the scan swap, aspect %.3f" \
    [expr {100.0 * $utilization}] [expr {double($core_width) / $core_height}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set macro_width [[[dict get $kernels 4] getMaster] getWidth]
set macro_height [[[dict get $kernels 4] getMaster] getHeight]

# Keep every macro origin on the M4 pitch in y, so that its M4 pins stay on
# track, and on the site grid in x where it is not flush with an edge.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
proc snap {value grid} {
    expr {($value / $grid) * $grid}
}

# Place the kernel SRAMs
# K0 to K3 stand on the south edge and K4 to K7 on the north edge, in the
# same columns. They are mirrored (FN) so that their pins face east, towards
# the units that they feed and the merge tree.
set scale [expr {[microns $core_width] / $plan_core_width}]
set south_y $core_y0
set north_y [snap [expr {$core_y1 - $macro_height}] $m4_pitch]
dict for {index inst} $kernels {
    set column [expr {$index % 4}]
    set x [expr {$core_x0 + [snap [dbu [expr {$scale * ($kernel_first_x + $column * $kernel_pitch)}]] $site_width]}]
    set y [expr {$index < 4 ? $south_y : $north_y}]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation MY -exact
}
set kernel_east [[[dict get $kernels 7] getBBox] xMax]
if {$kernel_east > $core_x0 + [dbu [expr {$scale * $kernel_last_edge}]]} {
    error "floorplan: kernel SRAMs reach [microns $kernel_east] um, east of the free north edge"
}

# Place the history SRAMs
# H0 to H3 form two columns in the south-east corner, pins facing west to the
# update engine. The east column is flush with the core edge, because rows
# narrower than 14 um beside a macro get no taps.
set east_x [expr {$core_x1 - $macro_width}]
set west_x [snap [expr {$east_x - [dbu $history_column_gap] - $macro_width}] $site_width]
set upper_y [expr {(($core_y0 + $macro_height + [dbu $macro_channel] + $m4_pitch - 1) / $m4_pitch) * $m4_pitch}]
dict for {index inst} $histories {
    set x [expr {$index % 2 ? $east_x : $west_x}]
    set y [expr {$index < 2 ? $south_y : $upper_y}]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation R0 -exact
}
if {$west_x < $kernel_east + [dbu $macro_channel]} {
    error "floorplan: history SRAMs at [microns $west_x] um crowd the kernel row"
}

foreach inst $macros {
    set box [$inst getBBox]
    puts [format "floorplan: %-50s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}

# Soft-block the history channels
# The placer would fill them with logic, and routes then overflow at their
# mouths. Repair may still put buffers there.
set south_top [expr {$south_y + $macro_height}]
set upper_top [expr {$upper_y + $macro_height}]
create_blockage -soft -region [list [microns [expr {$west_x + $macro_width}]] [microns $south_y] \
    [microns $east_x] [microns $upper_top]]
create_blockage -soft -region [list [microns $west_x] [microns $south_top] \
    [microns $core_x1] [microns $upper_y]]

# Keep room at the pin edges
# Every SRAM input needs a few hold buffers at the fast corner, since the
# macro wants 50 ps of hold, so a strip beside each pin edge is kept from the
# placer and left to repair.
set room [dbu $pin_edge_room]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $room}] [$box yMax]]
    } else {
        set region [list [expr {[$box xMin] - $room}] [$box yMin] [$box xMin] [$box yMax]]
    }
    create_blockage -soft -region [lmap value $region {microns $value}]
}

# Block the monitor keep-out
# It takes the north-east corner of the block: no cells, and no wiring below
# M8 but the power grid's.
set keepout [dbu $keepout_size]
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
create_blockage -region [lmap value $keepout_box {microns $value}]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_box
}
puts [format "floorplan: keep-out %.3f %.3f to %.3f %.3f" {*}[lmap value $keepout_box {microns $value}]]

# Cut the rows at the keep-out
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= [lindex $keepout_box 0]} {
        continue
    }
    set name [$row getName]
    set origin [$row getOrigin]
    set sites [expr {([lindex $keepout_box 0] - [lindex $origin 0]) / $site_width}]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

# Group the ports
# Each group keeps the order of the interface table, buses whole and in bit
# order, so that an edge reads like the table.
set interfaces [dict create \
    samples {in_valid in_s0_i in_s0_q in_s1_i in_s1_q} \
    outputs {out_valid out_s0_i out_s0_q out_s1_i out_s1_q} \
    host {hsel haddr htrans hwrite hsize hwdata hready hrdata hreadyout hresp} \
    clocks {core_clk core_rst_n hclk hresetn} \
    test {test_mode scan_en scan_in scan_out}]
set keyed [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    regexp {^([^\[]*)(\[(\d+)\])?$} $name -> base - bit
    set found 0
    dict for {group bases} $interfaces {
        set position [lsearch -exact $bases $base]
        if {$position >= 0} {
            dict lappend keyed $group [list $position [expr {$bit eq "" ? 0 : $bit}] $name]
            set found 1
        }
    }
    if {!$found} {
        error "floorplan: port $name belongs to no interface"
    }
}
set groups [dict create]
dict for {group entries} $keyed {
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
    dict set groups $group [lmap entry $sorted {lindex $entry 2}]
}

# Find free stretches of the south edge
# Pins under a macro would have to climb over it, so the south ports go
# between the SRAMs.
set corner_room [dbu $pin_corner_room]
set spans [list [list $corner_room [expr {$die_width - $corner_room}]]]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
    set box [$inst getBBox]
    if {[$box yMin] != $south_y} {
        continue
    }
    set left [expr {[$box xMin] - [dbu 1.0]}]
    set right [expr {[$box xMax] + [dbu 1.0]}]
    set cut {}
    foreach span $spans {
        lassign $span from to
        if {$right <= $from || $left >= $to} {
            lappend cut $span
            continue
        }
        if {$left > $from} {
            lappend cut [list $from $left]
        }
        if {$right < $to} {
            lappend cut [list $right $to]
        }
    }
    set spans $cut
}

# Share the south edge out
# Test ports take the west end, clocks and resets the stretch nearest the
# middle, and the AHB-Lite ports the widest stretch left.
set test_span [lindex $spans 0]
set spans [lrange $spans 1 end]
set middle [expr {$die_width / 2}]
set clock_span [lindex [lsort -real -index 0 [lmap span $spans {
    list [expr {abs(([lindex $span 0] + [lindex $span 1]) / 2 - $middle)}] $span
}]] 0 1]
set spans [lsearch -all -inline -not -exact $spans $clock_span]
set host_span [lindex [lsort -integer -decreasing -index 0 [lmap span $spans {
    list [expr {[lindex $span 1] - [lindex $span 0]}] $span
}]] 0 1]
set clock_middle [expr {([lindex $clock_span 0] + [lindex $clock_span 1]) / 2}]
set clock_span [list [expr {$clock_middle - [dbu 2.0]}] [expr {$clock_middle + [dbu 2.0]}]]

# Constrain the pins
# The east outputs stay in the upper half and clear of the keep-out, where
# the rev A floorplan of the modem expects them.
proc edge_region {edge span} {
    format "%s:%.3f-%.3f" $edge [microns [lindex $span 0]] [microns [lindex $span 1]]
}
set output_span [list [expr {$die_height / 2}] [expr {$die_height - $keepout - $corner_room}]]
set regions [dict create \
    samples [edge_region left [list $corner_room [expr {$die_height - $corner_room}]]] \
    outputs [edge_region right $output_span] \
    host [edge_region bottom $host_span] \
    clocks [edge_region bottom $clock_span] \
    test [edge_region bottom $test_span]]
set excluded_edges {-exclude top:*}

# Put the outputs on the north edge
# Where the settings ask for it without a pin table, the outputs go between
# the north kernel row and the keep-out, west to east in the order of the
# pin order file.
if {$output_pin_edge eq "north" && $pin_table eq ""} {
    set order [read_pin_order $output_pin_order]
    if {[lsort $order] ne [lsort [dict get $groups outputs]]} {
        error "floorplan: $output_pin_order must list each of the [llength [dict get $groups outputs]] outputs exactly once"
    }
    dict set groups outputs $order
    set output_span [list [expr {$kernel_east + $corner_room}] [expr {$die_width - $keepout - $corner_room}]]
    dict set regions outputs [edge_region top $output_span]
    set excluded_edges {}
}

# Place the pins from a pin table
# Where the settings name a pin table, every pin goes where the table puts
# it, as the routed layout that the table was written from has it, and the
# groups below are not placed again.
if {$pin_table ne ""} {
    set handle [open $pin_table]
    set listed {}
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        lassign $line name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: $pin_table lists $name, which is no port"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
            -force_to_die_boundary
        lappend listed $name
    }
    close $handle
    set ports [concat {*}[dict values $groups]]
    if {[lsort $listed] ne [lsort $ports]} {
        error "floorplan: $pin_table must list each of the [llength $ports] signal ports exactly once"
    }
    puts "floorplan: [llength $listed] pins placed from [file tail $pin_table]"
    set groups [dict create]
}

dict for {group names} $groups {
    puts "floorplan: [llength $names] $group pins on [dict get $regions $group]"
    set_io_pin_constraint -pin_names $names -region [dict get $regions $group]
    set_io_pin_constraint -pin_names $names -group -order
}
if {[dict size $groups]} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance $pin_corner_room {*}$excluded_edges
}

save_stage 1_floorplan
