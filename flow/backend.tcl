# Seille-EQ back-end procedures

source [file join [file dirname [info script]] common.tcl]

# Test ports that the constraints hold by case analysis
set held_test_ports {scan_en test_mode}

# Corners
# Both corners use the one set of extraction rules that the kit has.
set corner_libraries {slow SS fast FF}
set extraction_rules $platform_dir/rcx_patterns.rules

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# Bound on the tree's own skew in ps, which leaves half of the 80 ps budget
# for routing, extraction and the corners
set clock_max_skew 40
set clock_cluster_size 24
set clock_cluster_diameter 30
set sram_clock_pins {rclk wclk}

# Timing repair
# Repair before detailed routing aims past zero, in ps, so that extraction
# leaves only a few misses for the routed-layout repair.
set setup_margin 10
set hold_margin 5

# Routed-layout repair
# The margins are 0 ps. A run may ask for more to try the stage out on a
# layout that already meets timing.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set eco_rounds 3
# Up to this many hold misses are padded by hand, each buffer counted at its
# delay at the fast corner
set eco_hand_pads 20
set eco_pad_cell BUFx2_ASAP7_75t_L
set eco_pad_delay 8.0

# Routing layers of the signal nets
lassign [split $signal_layers -] signal_bottom signal_top

# Filling
# Each gap takes fillers of its neighbours' threshold flavour, and the taps
# are RVT, so every flavour in use has its own fillers.
set filler_cells {}
foreach tag $vt_tags {
    lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Read both corners
proc read_corner_views {} {
    global platform_dir vt_tags macro_master corner_libraries
    define_corners {*}[dict keys $corner_libraries]
    set lib_dir $platform_dir/lib/NLDM
    dict for {corner suffix} $corner_libraries {
        foreach tag $vt_tags {
            set flavour [string map {SL SLVT L LVT R RVT} $tag]
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${suffix}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${suffix}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner [macro_view $corner]
    }
}

# Copy the SRAM view for a corner
# The SRAM has a typical view only, which serves both corners. A library
# name may be read once in a session, so each corner reads a run-time copy
# under a name of its own.
proc macro_view {corner} {
    global platform_dir macro_master layout_dir
    set file [open $platform_dir/lib/NLDM/$macro_master.lib]
    set text [read $file]
    close $file
    if {![regsub "library\\s*\\(\\s*$macro_master\\s*\\)" $text "library (${macro_master}_$corner)" text]} {
        error "$macro_master.lib has no library of that name"
    }
    file mkdir $layout_dir/views
    set view $layout_dir/views/${macro_master}_$corner.lib
    set file [open $view w]
    puts -nonewline $file $text
    close $file
    return $view
}

# Open a stage at both corners
# After the tree the constraints take the port budgets from the mean clock
# arrival, so clock_tree_built is set before they are read.
proc load_backend_stage {name {tree_built 1}} {
    global layout_dir clock_wire_layer dont_use_cells signal_layers clock_layers
    set ::clock_tree_built $tree_built
    read_corner_views
    read_db $layout_dir/$name.odb
    read_constraints
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Read the constraints again once the tree stands
proc read_constraints_after_tree {} {
    global sdc_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# Repair the nets of the held test ports
# Case analysis holds scan_en and test_mode in both modes, so the timer gives
# their nets no slew and repair leaves their trees alone, while sign-off
# still holds them to the slew limit. The case is lifted for one repair, and
# the constraints are read again after it.
proc repair_held_nets {} {
    global held_test_ports
    unset_case_analysis [get_ports $held_test_ports]
    repair_design
    read_constraints_after_tree
}

# Count the pins over a slew, capacitance or fanout limit
# The held test ports are counted too, as in repair_held_nets.
proc limit_violations {} {
    global held_test_ports
    unset_case_analysis [get_ports $held_test_ports]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    read_constraints_after_tree
    return $count
}

# Extract the routed wires for both corners
proc extract_routed {name} {
    global layout_dir extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $layout_dir/$name.spef
    read_spef $layout_dir/$name.spef
}

# Print the worst slack of each corner
proc report_corner_slack {} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "slack %s: setup %.1f ps, hold %.1f ps" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
}

# Write the stage summary
# Figures are in ps and um2. Overflow and router violations are passed in
# by the stages that have them, and stay "none" elsewhere.
proc write_summary {name {overflow none} {violations none}} {
    global layout_dir
    set seconds_to_ps 1e12
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set lines {}
    lappend lines [list mode [expr {[info exists ::eco_mode] ? $::eco_mode : "func"}]]
    lappend lines [list setup_wns_ss_ps [format %.1f [expr {min(0.0, [sta::worst_slack_scene $slow max]) * $seconds_to_ps}]]]
    lappend lines [list setup_tns_ss_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $slow max] * $seconds_to_ps}]]]
    lappend lines [list setup_worst_slack_ss_ps [format %.1f [expr {[sta::worst_slack_scene $slow max] * $seconds_to_ps}]]]
    lappend lines [list hold_worst_slack_ss_ps [format %.1f [expr {[sta::worst_slack_scene $slow min] * $seconds_to_ps}]]]
    lappend lines [list hold_worst_slack_ff_ps [format %.1f [expr {[sta::worst_slack_scene $fast min] * $seconds_to_ps}]]]
    lappend lines [list hold_tns_ff_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $fast min] * $seconds_to_ps}]]]
    lappend lines [list overflow $overflow]
    lappend lines [list router_violations $violations]
    lappend lines [list cell_area_um2 [format %.1f [expr {[rsz::design_area] * 1e12}]]]
    lappend lines [list utilization_pct [format %.2f [expr {100.0 * [rsz::utilization]}]]]
    lappend lines [list cells [placed_cells]]
    set file [open $layout_dir/$name.summary w]
    foreach line $lines {
        puts $file [join $line " = "]
        puts "summary $name: [join $line { = }]"
    }
    close $file
}

# Count the cells without fillers and taps
proc placed_cells {} {
    global filler_cells tap_master
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni [concat $filler_cells [list $tap_master]]} {
            incr count
        }
    }
    return $count
}

# Save a routed stage
# Fillers, like taps, stay out of the netlist.
proc save_routed_stage {name} {
    global layout_dir tap_master filler_cells
    write_db $layout_dir/$name.odb
    write_def $layout_dir/$name.def
    write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $layout_dir/$name.v
    puts "saved $layout_dir/$name.odb, $name.def and $name.v"
}

# Read a figure of an earlier stage's summary
proc summary_value {name key} {
    global layout_dir
    set file [open $layout_dir/$name.summary]
    set text [read $file]
    close $file
    if {![regexp -line "^$key = (.*)\$" $text -> value]} {
        error "$name.summary has no $key"
    }
    return $value
}

# Route globally and return the overflow
# The router's verbose congestion table ends in a Total row whose last
# column is the overflow in tracks. A route that leaves overflow is kept, and
# the caller decides whether to go on.
proc route_globally {report_file} {
    utl::teeStringBegin
    set status [catch {global_route -allow_congestion -verbose -congestion_report_file $report_file} message]
    set text [utl::teeStringEnd]
    if {$status} {
        error "global route failed: $message"
    }
    set overflow ""
    foreach line [split $text \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> count]} {
            set overflow $count
        }
    }
    if {$overflow eq ""} {
        error "global route printed no congestion total"
    }
    puts "global route: overflow $overflow"
    return $overflow
}
