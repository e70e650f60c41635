# Seille-EQ rev C1 clip ECO

source [file join [file dirname [info script]] backend.tcl]

set start_stage [expr {[info exists ::env(REVC1_START)] ? $::env(REVC1_START) : "9_revc"}]
set chain_list [expr {[info exists ::env(REVC1_CHAINS)] ? $::env(REVC1_CHAINS) : "$layout_dir/scan_chains_revc.txt"}]
set revc1_stage 10_revc1
set eco_mode func_b
puts "revc1: $start_stage to $revc1_stage with [file tail $sdc_file]"
load_backend_stage $start_stage
set block [ord::get_db_block]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Record every cell of rev C
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find the tap nets by their function
# The netlist is simulated from random register states, and every net that
# equals one of the change's terms on all vectors, or its complement, is
# listed. The proofs of the finished layout against the patched RTL are what
# confirm each choice.
set taps_file $layout_dir/${revc1_stage}_taps.txt
exec python3 [file join [file dirname [info script]] eco_taps.py] --netlist $layout_dir/$start_stage.v \
    --lib-dir $platform_dir/lib/NLDM --output $taps_file >@ stdout
set taps [dict create]
set handle [open $taps_file]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 4} {
        lassign $line name polarity net_name loads
        dict lappend taps "$name $polarity" $net_name
    }
}
close $handle

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Take the tap of a term nearest to a point
proc tap {name polarity point} {
    global taps block
    if {![dict exists $taps "$name $polarity"]} {
        error "revc1: no net carries $name with polarity $polarity"
    }
    set best NULL
    set best_distance 0
    foreach net_name [dict get $taps "$name $polarity"] {
        set net [$block findNet $net_name]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set here [distance [centre [$driver getInst]] $point]
        if {$best eq "NULL" || $here < $best_distance} {
            set best $net
            set best_distance $here
        }
    }
    if {$best eq "NULL"} {
        error "revc1: no driven net carries $name with polarity $polarity"
    }
    puts [format "revc1: tap %s%s on %s, %.1f um away" $polarity $name [$best getName] [microns $best_distance]]
    return $best
}

# Take the free spare of a kind nearest to a point
set used_spares {}
proc take_spare {kind point} {
    global block used_spares
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![regexp "^spare_\\d+_${kind}\\d*\$" [$inst getName]] || $inst in $used_spares} {
            continue
        }
        set here [distance [centre $inst] $point]
        if {$best eq "NULL" || $here < $best_distance} {
            set best $inst
            set best_distance $here
        }
    }
    if {$best eq "NULL"} {
        error "revc1: no free spare $kind left"
    }
    lappend used_spares $best
    return $best
}

# Wire a spare
# Each input leaves the group's tie net for its new net, and the output
# drives a net of its own.
set changed_nets {}
proc mark_changed {net} {
    global changed_nets
    if {$net ne "NULL" && $net ni $changed_nets} {
        lappend changed_nets $net
    }
}

proc wire_spare {inst inputs output_name} {
    global block
    dict for {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        mark_changed [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        mark_changed $net
    }
    if {$output_name eq ""} {
        return
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [odb::dbNet_create $block $output_name]
    $output connect $net
    mark_changed $net
    puts "revc1: [$inst getName] ([[$inst getMaster] getName]) drives $output_name"
    return $net
}

# Move loads of a net to another
# The loads are taken before the new gates tap the net, so that these stay
# on it.
proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc move_loads {loads from to} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $to
    }
    mark_changed $from
    mark_changed $to
    puts "revc1: [llength $loads] loads of [$from getName] moved to [$to getName]"
}

# Find an ungated core clock leaf near a point
# A leaf qualifies when its buffer reaches the core_clk port through
# buffers alone, so the new flops see every cycle, in and out of reset. A
# few leaves near the root come 110 ps early at the slow corner, which
# would cost the new paths their hold margin, so the leaf is the nearest
# one whose arrival lies within the tolerance of the median.
set leaf_tolerance 20.0
proc clock_arrival {pin_name} {
    expr {[get_property [get_pins $pin_name] arrival_max_rise]}
}

estimate_parasitics -placement
set ungated_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set source [$inst findITerm A]
    set gated 0
    while {1} {
        set net [$source getNet]
        if {[$net getName] eq "core_clk"} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set gated 1
            break
        }
        set source [[$driver getInst] findITerm A]
    }
    if {!$gated} {
        lappend ungated_leaves [list $inst [clock_arrival [$inst getName]/Y]]
    }
}
set arrivals [lsort -real [lmap leaf $ungated_leaves {lindex $leaf 1}]]
set median_arrival [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "revc1: %d ungated core clock leaves, median arrival %.1f ps at the slow corner" \
    [llength $ungated_leaves] $median_arrival]

proc ungated_leaf {point} {
    global ungated_leaves median_arrival leaf_tolerance
    set best ""
    foreach leaf $ungated_leaves {
        lassign $leaf inst arrival
        if {abs($arrival - $median_arrival) > $leaf_tolerance} {
            continue
        }
        set here [distance [centre $inst] $point]
        if {$best eq "" || $here < [lindex $best 1]} {
            set best [list $inst $here $arrival]
        }
    }
    lassign $best inst here arrival
    set leaf [[$inst findITerm Y] getNet]
    puts [format "revc1: clock leaf %s, %.1f um away, arrival %.1f ps" [$leaf getName] [microns $here] $arrival]
    return $leaf
}

# Place the set term beside the merge tree's clamps
# The point is the mean of the four clamp drivers, so that the late clamp
# nets stay short and only group_valid, which comes straight from a
# register, travels.
set clamp_points {}
foreach name {clamp_i_high clamp_q_high clamp_i_low clamp_q_low} {
    foreach entry [dict keys $taps "$name *"] {
        foreach net_name [dict get $taps $entry] {
            lappend clamp_points [centre [[net_driver [$block findNet $net_name]] getInst]]
        }
    }
}
set merge_point [list [expr {round([::tcl::mathop::+ {*}[lmap point $clamp_points {lindex $point 0}]] / double([llength $clamp_points]))}] \
    [expr {round([::tcl::mathop::+ {*}[lmap point $clamp_points {lindex $point 1}]] / double([llength $clamp_points]))}]]
set high_i [tap clamp_i_high + $merge_point]
set high_q [tap clamp_q_high + $merge_point]
set low_i_n [tap clamp_i_low - $merge_point]
set low_q_n [tap clamp_q_low - $merge_point]
set valid_n [tap group_valid - $merge_point]

# Build the set term
# set = group_valid and (I clamp or Q clamp), with each clamp given as its
# high and low halves
set high_none [wire_spare [take_spare nor $merge_point] [dict create A $high_i B $high_q] revc1_high_none]
set low_any [wire_spare [take_spare nand $merge_point] [dict create A $low_i_n B $low_q_n] revc1_low_any]
set low_none [wire_spare [take_spare inv $merge_point] [dict create A $low_any] revc1_low_none]
set set_term [wire_spare [take_spare aoi $merge_point] \
    [dict create A1 $high_none A2 $low_none B1 $valid_n B2 $valid_n] revc1_clip_set_d]
set set_flop [take_spare dff $merge_point]
set set_q_n [wire_spare $set_flop [dict create D $set_term CLK [ungated_leaf [centre $set_flop]]] revc1_clip_set_n]

# Place the sticky bit beside the status register
set status_flop [$block findInst {u_host.u_control.drop$_DFFE_PP_}]
if {$status_flop eq "NULL"} {
    error "revc1: the drop register is missing"
}
set status_point [centre $status_flop]
set register_write [tap register_write + $status_point]
set select_status [tap select_status + $status_point]
set wdata2_n [tap wdata2 - $status_point]
set reset [tap rst + $status_point]

# Build the sticky bit
# clip = not rst and (clip_set or clip and not clear), with clear a write
# of 1 to bit 2 of STATUS
set clip_flop [take_spare dff $status_point]
set clip_n [odb::dbNet_create $block revc1_clip_n]
mark_changed $clip_n
set write_n [wire_spare [take_spare nand $status_point] [dict create A $register_write B $select_status] revc1_status_write_n]
set clear [wire_spare [take_spare nor $status_point] [dict create A $write_n B $wdata2_n] revc1_clear]
set keep_n [wire_spare [take_spare oai $status_point] [dict create A1 $clip_n A2 $clear B1 $set_q_n B2 $set_q_n] revc1_keep]
set hold [wire_spare [take_spare inv $status_point] [dict create A $keep_n] revc1_keep_n]
set clip_d [wire_spare [take_spare nor $status_point] [dict create A $reset B $hold] revc1_clip_d]
wire_spare $clip_flop [dict create D $clip_d CLK [ungated_leaf [centre $clip_flop]]] ""
[lindex [lmap iterm [$clip_flop getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $clip_n

# Read clip as bit 2 of STATUS
# The register read data of bit 2 gains select_status and clip ahead of the
# kernel select.
set read_2 [tap read_status_2 + $status_point]
set read_2_loads [loads_of $read_2]
set read_point [centre [[lindex $read_2_loads 0] getInst]]
set read_2_n [tap read_status_2 - $read_point]
set select_n [wire_spare [take_spare inv $read_point] [dict create A $select_status] revc1_select_status_n]
set read_2_new [wire_spare [take_spare oai $read_point] \
    [dict create A1 $read_2_n A2 $read_2_n B1 $select_n B2 $clip_n] revc1_read_2]
move_loads $read_2_loads $read_2 $read_2_new

# Read revision 0x02 in ID
# Bit 8 falls and bit 9 rises where the offset selects ID.
set select_id_n [tap select_id - $read_point]
set read_8 [tap read_id_8 + $read_point]
set read_8_loads [loads_of $read_8]
set read_8_n [wire_spare [take_spare nand $read_point] [dict create A $read_8 B $select_id_n] revc1_read_8_n]
set read_8_new [wire_spare [take_spare inv $read_point] [dict create A $read_8_n] revc1_read_8]
move_loads $read_8_loads $read_8 $read_8_new
set kernel [tap kernel + $read_point]
set read_9_n [tap read_id_9_not_kernel - $read_point]
set read_9_loads [loads_of $read_9_n]
set read_9_keep [wire_spare [take_spare oai $read_point] \
    [dict create A1 $kernel A2 $select_id_n B1 $read_9_n B2 $read_9_n] revc1_read_9]
set read_9_new [wire_spare [take_spare inv $read_point] [dict create A $read_9_keep] revc1_read_9_n]
move_loads $read_9_loads $read_9_n $read_9_new

# Read the scan chains
set chains [dict create]
set handle [open $chain_list]
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "chain"} {
        dict set chains [lindex $line 1] [dict create clock [lindex $line 2] header $line flops {}]
    } elseif {[lindex $line 0] eq "flop"} {
        dict update chains [lindex $line 1] chain {
            dict lappend chain flops [lindex $line 3]
        }
    }
}
close $handle

# Look up the chain flops
# The list gives names without the database's escapes.
set flop_by_name [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        dict set flop_by_name [string map {\\ ""} [$inst getName]] $inst
    }
}
proc chain_flop {name} {
    global flop_by_name
    if {![dict exists $flop_by_name $name]} {
        error "revc1: chain flop $name is not in the layout"
    }
    dict get $flop_by_name $name
}

# Stitch each new flop into one of the two shortest core clock chains
# The hclk chain is shorter still, but a core flop on it would need a
# lockup latch. Several core chains share the shortest length, so each flop
# takes the nearest of them that is still free. It goes after that chain's
# flop nearest to it among those whose clock, and the next flop's, arrive
# within the leaf tolerance of its own, takes that flop's scan enable, and
# hands its own output on to the next flop.
set lengths [lsort -integer -unique [lmap index [dict keys $chains] {
    expr {[dict get $chains $index clock] eq "core_clk" ? [llength [dict get $chains $index flops]] : [continue]}
}]]
set free_chains {}
foreach length $lengths {
    foreach index [lsort -integer [dict keys $chains]] {
        if {[dict get $chains $index clock] eq "core_clk" && [llength [dict get $chains $index flops]] == $length} {
            lappend free_chains $index
        }
    }
    if {[llength $free_chains] >= 2} {
        break
    }
}
puts "revc1: shortest core clock chains [join $free_chains {, }], [lindex $lengths 0] flops"
set stitched [dict create]
foreach flop [list $set_flop $clip_flop] {
    set point [centre $flop]
    set own_arrival [clock_arrival [$flop getName]/CLK]
    set best ""
    foreach index $free_chains {
        set names [dict get $chains $index flops]
        for {set position 0} {$position < [llength $names] - 1} {incr position} {
            set previous [chain_flop [lindex $names $position]]
            set next [chain_flop [lindex $names [expr {$position + 1}]]]
            if {abs([clock_arrival [$previous getName]/CLK] - $own_arrival) > $leaf_tolerance
                || abs([clock_arrival [$next getName]/CLK] - $own_arrival) > $leaf_tolerance} {
                continue
            }
            set here [distance [centre $previous] $point]
            if {$best eq "" || $here < [lindex $best 2]} {
                set best [list $index $position $here]
            }
        }
    }
    lassign $best index position here
    set free_chains [lsearch -all -inline -not -exact $free_chains $index]
    set names [dict get $chains $index flops]
    set previous [chain_flop [lindex $names $position]]
    set next [chain_flop [lindex $names [expr {$position + 1}]]]
    set scan_in [[$next findITerm SI] getNet]
    set scan_enable [[$previous findITerm SE] getNet]
    wire_spare $flop [dict create SI $scan_in SE $scan_enable] ""
    set output [[$flop findITerm QN] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output
    mark_changed $output
    dict set chains $index flops [linsert $names [expr {$position + 1}] [$flop getName]]
    dict set flop_by_name [$flop getName] $flop
    dict set stitched [$flop getName] [list $index [expr {$position + 1}]]
    puts [format "revc1: %s into chain %d after %s, %.1f um away" [$flop getName] $index [$previous getName] [microns $here]]
}

# Check hold on the new scan paths at the fast corner
# Shift is timed by holding scan_en at 1. A path that misses the margin
# gets a spare buffer ahead of its scan input.
estimate_parasitics -placement
set scan_hold_margin 10.0
set scan_buffer_limit 3
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
set scan_buffers 0
foreach flop [list $set_flop $clip_flop] {
    lassign [dict get $stitched [$flop getName]] index position
    set next_name [lindex [dict get $chains $index flops] [expr {$position + 1}]]
    foreach inst [list $flop [chain_flop $next_name]] {
        set iterm [$inst findITerm SI]
        for {set round 0} {$round <= $scan_buffer_limit} {incr round} {
            set path [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins "[$inst getName]/SI"]] 0]
            set slack [expr {[$path slack] * 1e12}]
            puts [format "revc1: scan hold at %s/SI %.1f ps" [$inst getName] $slack]
            if {$slack >= $scan_hold_margin} {
                break
            }
            if {$round == $scan_buffer_limit} {
                error "revc1: scan hold at [$inst getName]/SI still misses after $scan_buffer_limit buffers"
            }
            set net [$iterm getNet]
            set buffer [take_spare buf [centre $inst]]
            set delayed [wire_spare $buffer [dict create A $net] revc1_scan_delay_$scan_buffers]
            $iterm disconnect
            $iterm connect $delayed
            estimate_parasitics -placement
            incr scan_buffers
        }
    }
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
puts "revc1: $scan_buffers scan hold buffers"

# Write the chain list of rev C1
set handle [open $layout_dir/scan_chains.txt w]
puts $handle "# chain index clock scan_in scan_out length, then each flop from scan_in to scan_out"
foreach index [lsort -integer [dict keys $chains]] {
    set header [dict get $chains $index header]
    set flops [dict get $chains $index flops]
    puts $handle [join [lreplace $header 5 5 [llength $flops]] " "]
    set position 0
    foreach name $flops {
        puts $handle "flop $index $position $name"
        incr position
    }
}
close $handle

# Time the change on estimated wires
estimate_parasitics -placement
foreach {label pin} [list set [$set_flop getName]/D sticky [$clip_flop getName]/D] {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $pin]] 0]
    puts [format "revc1: %s term setup %.1f ps at the slow corner" $label [expr {[$path slack] * 1e12}]]
}

# Count what changed
# Only spares may change their connections, and no cell may be added,
# removed, moved or resized.
set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $cells_before $name] old_master old_location old_orient
    if {$old_master ne [[$inst getMaster] getName]} {
        dict incr counts resized
    } elseif {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
        dict incr counts moved
    }
}
dict for {name value} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
puts "revc1: [llength $used_spares] spares used: [dict get $counts added] added, [dict get $counts resized] resized,\
 [dict get $counts moved] moved, [dict get $counts removed] removed"
if {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved] + [dict get $counts removed]} {
    error "revc1: the ECO changed cells beyond the spares' connections"
}

# Route the changed nets again
# Their wires are cleared, and the router keeps every other wire.
global_route -start_incremental
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "revc1: [llength $changed_nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/${revc1_stage}_drc.rpt \
    -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
set violations [drt::detailed_route_num_drvs]
check_placement -verbose

# Time the ECO on extracted wires
extract_routed $revc1_stage
report_corner_slack
foreach {label pin} [list set [$set_flop getName]/D sticky [$clip_flop getName]/D] {
    foreach corner {slow fast} {
        set setup [lindex [find_timing_paths -path_delay max -scenes $corner -to [get_pins $pin]] 0]
        set hold [lindex [find_timing_paths -path_delay min -scenes $corner -to [get_pins $pin]] 0]
        puts [format "revc1: %s term at %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [expr {[$setup slack] * 1e12}] [expr {[$hold slack] * 1e12}]]
    }
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
foreach flop [list $set_flop $clip_flop] {
    lassign [dict get $stitched [$flop getName]] index position
    foreach name [lrange [dict get $chains $index flops] $position [expr {$position + 1}]] {
        set path [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins "[[chain_flop $name] getName]/SI"]] 0]
        puts [format "revc1: scan hold at %s/SI at fast: %.1f ps" $name [expr {[$path slack] * 1e12}]]
    }
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay min_max -group_path_count 20 -format end > $report_dir/${revc1_stage}_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${revc1_stage}_checks.rpt

# Write the spares used and the nets changed
set handle [open $layout_dir/${revc1_stage}_changes.txt w]
puts $handle "# spares used [llength $used_spares], nets rerouted [llength $changed_nets]"
puts $handle "register [$set_flop getName] u_datapath.u_merge_tree.clip_set"
puts $handle "register [$clip_flop getName] u_host.u_control.clip"
foreach inst $used_spares {
    lassign [$inst getLocation] x y
    puts $handle [format "spare %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
foreach net $changed_nets {
    puts $handle "net [$net getName]"
}
close $handle

write_summary $revc1_stage none $violations
save_routed_stage $revc1_stage
