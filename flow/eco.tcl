# Seille-EQ routed-layout repair

source [file join [file dirname [info script]] backend.tcl]

# Choose the mode
# The repair runs once in each mode, scan shift first. Shift has hold misses
# of its own, such as the resets, which it times as inputs. Padding them only
# adds delay, which the functional round after it can still trade against
# setup.
if {![info exists eco_mode]} {
    set eco_mode func
    set eco_input 7_1_eco_shift
    set eco_output 7_eco
}
if {$eco_mode eq "shift"} {
    set sdc_file $shift_sdc
}
puts "eco: $eco_mode mode, $eco_input to $eco_output"
load_backend_stage $eco_input
set block [ord::get_db_block]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Read the routed parasitics
# The kit has one set of extraction rules, so both corners read one file.
foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $layout_dir/$eco_input.spef
}

# Count what fails
# Setup and hold count at both corners, against the margins that the stage
# aims at (0 ps unless a run asks for more).
proc failures {} {
    global eco_setup_margin eco_hold_margin
    set counts [dict create setup 0 hold [dict size [hold_ends]] electrical 0]
    foreach corner {slow fast} {
        if {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12 < $eco_setup_margin} {
            dict incr counts setup
        }
    }
    dict incr counts electrical [limit_violations]
    return $counts
}

# List the hold ends under the margin, each pin with its worst slack in ps
proc hold_ends {} {
    global eco_hold_margin
    set ends [dict create]
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $eco_hold_margin \
            -group_path_count 1000 -endpoint_path_count 1] {
            set pin [$path_end pin]
            set slack [expr {[$path_end slack] * 1e12}]
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
                dict set ends $pin $slack
            }
        }
    }
    return $ends
}

# Swap SLVT cells back to LVT
# SLVT and LVT cells share footprint and pins, so a swap changes no wire.
# The cells with the most setup slack go first, in batches, and a batch
# that takes setup under the stage's margin is taken back.
proc slvt_cells {} {
    set logic 0
    set fixed 0
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [string match FILLER* $master] || [string match TAPCELL* $master]
            || [string match DECAP* $master] || [string match spare_* [$inst getName]]} {
            continue
        }
        incr logic
        if {![string match *_ASAP7_75t_SL $master] || [string match ICG* $master]} {
            continue
        }
        set clocked 0
        set slack 1e9
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
            if {[$iterm isOutputSignal]} {
                set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
                if {[string is double -strict $value] && $value < $slack} {
                    set slack $value
                }
            }
        }
        if {$clocked} {
            incr fixed
        } else {
            lappend cells [list [$inst getName] $slack $master]
        }
    }
    return [list $logic $fixed $cells]
}

proc worst_setup {} {
    set worst 1e9
    foreach corner {slow fast} {
        set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12)}]
    }
    return $worst
}

if {$slvt_limit_pct ne "" && $eco_mode eq "func"} {
    lassign [slvt_cells] logic fixed cells
    set slvt_target [expr {int(floor(($slvt_limit_pct - 2.0) / 100.0 * $logic))}]
    set slvt_count [expr {[llength $cells] + $fixed}]
    puts [format "eco: %d of %d logic cells are SLVT, %d of them on clock nets, %.2f%%, target %d" \
        $slvt_count $logic $fixed [expr {100.0 * $slvt_count / $logic}] $slvt_target]
    set queue [lsort -real -decreasing -index 1 $cells]
    set swapped 0
    set batch 1000
    while {$slvt_count - $swapped > $slvt_target && [llength $queue] > 0 && $batch >= 50} {
        set take [expr {min($batch, $slvt_count - $swapped - $slvt_target)}]
        set group [lrange $queue 0 [expr {$take - 1}]]
        foreach cell $group {
            lassign $cell name slack master
            replace_cell $name [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
        }
        set worst [worst_setup]
        if {$worst < $setup_margin} {
            foreach cell $group {
                lassign $cell name slack master
                replace_cell $name $master
            }
            set batch [expr {$batch / 2}]
            puts [format "eco: %d swaps taken back, setup %.1f ps" [llength $group] $worst]
            continue
        }
        set queue [lrange $queue $take end]
        incr swapped [llength $group]
        puts [format "eco: %d SLVT cells swapped to LVT, setup %.1f ps" $swapped $worst]
    }
    puts [format "eco: SLVT share %.2f%% after %d swaps" [expr {100.0 * ($slvt_count - $swapped) / $logic}] $swapped]
}

set before [failures]
puts "eco: failing before repair: $before"
report_checks -path_delay min_max -group_path_count 20 -format end > $report_dir/${eco_output}_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${eco_output}_before.rpt

# Leave a clean layout as it is
# The stage then copies the routed database with its figures, so that it can
# stand in every run of the flow.
if {[tcl::mathop::+ {*}[dict values $before]] == 0} {
    puts "eco: nothing fails, the routed wires are kept"
    write_summary $eco_output [summary_value $eco_input overflow] [summary_value $eco_input router_violations]
    save_routed_stage $eco_output
    file copy -force $layout_dir/$eco_input.spef $layout_dir/$eco_output.spef
    exit
}

# Repair in rounds
# Each round edits the netlist, places and routes what it touched, and
# times the layout again on extracted wires.
set failing $before
set violations none
for {set round 1} {$round <= $eco_rounds && [tcl::mathop::+ {*}[dict values $failing]] > 0} {incr round} {
    puts "eco: round $round"
    remove_fillers
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental

    # Repair slew and setup
    # Buffers are not taken out and pins are not swapped, so that every net
    # whose pins change touches a new, resized or moved cell.
    if {[dict get $failing electrical]} {
        repair_held_nets
    }
    if {[dict get $failing setup]} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal
    }

    # Pad the hold misses
    # A few misses each get a chain of buffers in front of their pin, sized
    # by the miss, because hold repair also pads the many ends near them
    # that meet hold. Many misses go to hold repair.
    set ends [hold_ends]
    if {[dict size $ends] > $eco_hand_pads} {
        repair_timing -hold -hold_margin $eco_hold_margin
    } else {
        set pad 0
        dict for {pin slack} $ends {
            set count [expr {int(ceil(($eco_hold_margin - $slack) / $eco_pad_delay))}]
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $eco_pad_cell -load_pins $pin \
                    -location [list [microns $x] [microns $y]] -buffer_name eco_${eco_mode}_hold_$pad -net_name eco_${eco_mode}_hold_net_$pad
                incr pad
            }
            puts [format "eco: %d buffers before %s, hold slack %.1f ps" $count [get_full_name $pin] $slack]
        }
    }

    # Place the new and resized cells
    # Every other cell is locked meanwhile, so that only these move.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set touched $changed
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
            lappend touched $inst
        }
    }
    set touched [lsort -unique $touched]
    puts "eco: [llength $changed] cells added or resized, [expr {[llength $touched] - [llength $changed]}] more moved"

    # Clear the wires of every touched net
    # The router then routes these nets afresh, and keeps all other wires.
    # A net that a buffer was inserted on has already lost its wires, and
    # the buffer's new net has none yet, so both are counted apart: the
    # router wires every net that has none.
    set nets [dict create]
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    set cleared 0
    set unwired {}
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        } else {
            lappend unwired $name
        }
    }
    puts "eco: wires of $cleared nets cleared, [llength $unwired] touched nets without wires to route"
    global_route -end_incremental

    # Route the touched nets and fill again
    detailed_route -output_drc $report_dir/${eco_output}_drc.rpt \
        -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
    set violations [drt::detailed_route_num_drvs]
    filler_placement $filler_cells
    global_connect

    # Time the round on extracted wires
    extract_routed $eco_output
    set failing [failures]
    puts "eco: failing after round $round: $failing"
}

# Report the repaired layout
check_placement -verbose
report_checks -path_delay min_max -group_path_count 20 -format end > $report_dir/${eco_output}_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${eco_output}_after.rpt
write_summary $eco_output none $violations
save_routed_stage $eco_output
