# Seille-EQ rev D link-quality ECO

source [file join [file dirname [info script]] backend.tcl]

set start_stage [expr {[info exists ::env(REVD_START)] ? $::env(REVD_START) : "10_revc1"}]
set chain_list [expr {[info exists ::env(REVD_CHAINS)] ? $::env(REVD_CHAINS) : "$layout_dir/scan_chains_revc1.txt"}]
set renames [expr {[info exists ::env(REVD_RENAMES)] ? $::env(REVD_RENAMES) : "$layout_dir/10_revc1_changes.txt"}]
set new_netlist $::env(REVD_NETLIST)
set revd_stage 11_revd
set eco_mode func_b
puts "revd: $start_stage to $revd_stage with [file tail $sdc_file]"
load_backend_stage $start_stage
set block [ord::get_db_block]

# Names in the database escape the brackets of bus bits
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
    global block
    foreach candidate [list $name [db_name $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "revd: net $name is not in the layout"
}

proc find_inst {name} {
    global block
    foreach candidate [list $name [db_name $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "revd: cell $name is not in the layout"
}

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

proc signal_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Time the clock tree on its routed wires
# The tree is rev C1's and keeps its wires, so its extracted parasitics
# give the leaves' arrivals as sign-off sees them. Estimates put some
# leaves 30 ps off, which cost the first trial a new path 51 ps of skew.
foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $layout_dir/$start_stage.spef
}
set db [ord::get_db]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Find an ungated core clock leaf near a point
# A leaf qualifies when its buffer reaches the core_clk port through
# buffers alone, so the new flops see every cycle, in and out of reset. A
# few leaves near the root come 110 ps early at the slow corner, which
# would cost the new paths their hold margin, so only leaves whose arrival
# lies within the tolerance of the median qualify. Each leaf takes a few
# new flops at most, so that its load and its arrival hardly change.
set leaf_tolerance 10.0
set leaf_share 10
proc clock_arrival {pin_name} {
    expr {[get_property [get_pins $pin_name] arrival_max_rise]}
}

set ungated_leaves {}
set flop_arrivals [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        dict set flop_arrivals [$inst getName] [clock_arrival [$inst getName]/CLK]
    }
}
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
puts [format "revd: %d ungated core clock leaves, median arrival %.1f ps at the slow corner" \
    [llength $ungated_leaves] $median_arrival]

set leaf_use [dict create]
proc ungated_leaf {point} {
    global ungated_leaves median_arrival leaf_tolerance leaf_use leaf_share
    set best ""
    foreach leaf $ungated_leaves {
        lassign $leaf inst arrival
        if {abs($arrival - $median_arrival) > $leaf_tolerance} {
            continue
        }
        if {[dict exists $leaf_use [$inst getName]] && [dict get $leaf_use [$inst getName]] >= $leaf_share} {
            continue
        }
        set here [distance [centre $inst] $point]
        if {$best eq "" || $here < [lindex $best 1]} {
            set best [list $inst $here $arrival]
        }
    }
    if {$best eq ""} {
        error "revd: no ungated clock leaf left"
    }
    lassign $best inst here arrival
    dict incr leaf_use [$inst getName]
    return [[$inst findITerm Y] getNet]
}

# Leave the routed parasitics before the netlist changes
# Estimates stand in for them from here, since every edit below would
# leave the extracted wires of its net out of date.
estimate_parasitics -placement

# Record every cell of rev C1
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find the cones that change
# Both netlists are simulated from the same random register states. Every
# register whose next state differs, or that is new, gets the cone of the
# new netlist, cut at each net that rev C1 already has. The proofs of the
# finished layout against the patched RTL confirm every choice.
#
# A read of MSE0 or MSE1 needs both bridge halves out of reset, a register
# access in progress and an offset of 0x14 or 0x18, which uniform random
# states almost never give. The bridge's reset flops are therefore held
# near 0, the core's access flops near 1, and the offsets are drawn from
# the low words, so that every register the change reaches differs on
# many vectors.
set changes_file $layout_dir/${revd_stage}_cones.txt
exec python3 [file join [file dirname [info script]] eco_cones.py] --old $layout_dir/$start_stage.v \
    --new $new_netlist --renames $renames --lib-dir $platform_dir/lib/NLDM --prefix revd \
    --bias {u_host\.u_bridge_(core|fabric)\.u_reset\..*=0.05} --bias {u_(core|fabric)_reset\..*=0.95} \
    --bias {u_host\.u_bridge_core\.(starting|pending)=0.9} --bias {u_host\.u_slave\.hreadyout=0.9} \
    --bias hsel=0.9 --bias hready=0.9 --bias {htrans\[1\]=0.9} \
    --values u_host.u_bridge_core.address=0,3,4,5,6,7,16 --values haddr=0,12,16,20,24,28,64 --values hsize=2 \
    --output $changes_file >@ stdout

# Build the new cells and rewire the changed registers
# New registers become scan flops. Their clock and scan pins are connected
# once they are placed.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_cells {}
set new_flops {}
set is_new [dict create]
set rewired {}
set old_data_nets {}
set changed_nets [dict create]
proc mark_changed {net} {
    global changed_nets
    if {$net ne "NULL"} {
        dict set changed_nets [$net getName] $net
    }
}

proc connect_pins {inst connections} {
    foreach connection $connections {
        lassign [split $connection =] pin net_name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "revd: [$inst getName] has no pin $pin"
        }
        set net [find_net $net_name]
        $iterm connect $net
        mark_changed $net
    }
}

set handle [open $changes_file]
set lines [split [read $handle] \n]
close $handle
foreach line $lines {
    if {[llength $line] == 0} {
        continue
    }
    switch [lindex $line 0] {
        net {
            odb::dbNet_create $block [lindex $line 1]
        }
        cell {
            lassign $line kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "revd: no cell $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            lappend new_cells $inst
            dict set is_new $name 1
        }
        register {
            lassign $line kind name master_name
            if {![string match DFFHQN* $master_name]} {
                error "revd: register $name is a $master_name, which has no scan twin here"
            }
            set inst [odb::dbInst_create $block $scan_master [db_name $name]]
            lappend new_cells $inst
            lappend new_flops $inst
            dict set is_new [$inst getName] 1
        }
    }
}

# Connect the new cells once every net exists
foreach line $lines {
    switch -- [lindex $line 0] {
        cell {
            connect_pins [find_inst [lindex $line 1]] [lrange $line 3 end]
        }
        register {
            connect_pins [find_inst [lindex $line 1]] [lrange $line 3 end]
        }
        rewire {
            lassign $line kind name pin net_name
            set iterm [[find_inst $name] findITerm $pin]
            set old_net [$iterm getNet]
            lappend old_data_nets $old_net
            mark_changed $old_net
            $iterm disconnect
            set net [find_net $net_name]
            $iterm connect $net
            mark_changed $net
            lappend rewired $name
        }
    }
}
puts "revd: [llength $new_cells] cells added, [llength $new_flops] of them registers, [llength $rewired] registers rewired"

# Remove the logic that no longer reaches a register or port
# Only the old data cones of the rewired registers are searched. Flops,
# macros, spares and clock cells stay.
set removed {}
set queue [lmap net $old_data_nets {$net getName}]
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [signal_loads $net] > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_flop [$inst getMaster]] || [$inst isBlock] || [string match spare_* [$inst getName]]
        || [string match ICG* $master_name] || [string match clk* [$inst getName]]} {
        continue
    }
    set unused 1
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [signal_loads [$iterm getNet]] > 0} {
            set unused 0
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    if {!$unused} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            set output_net [$iterm getNet]
            $iterm disconnect
            if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
                dict unset changed_nets [$output_net getName]
                odb::dbNet_destroy $output_net
            } else {
                mark_changed $output_net
            }
        }
    }
    lappend removed "[$inst getName] $master_name"
    odb::dbInst_destroy $inst
    set queue [concat $queue $inputs]
}
puts "revd: [llength $removed] cells of rev C1 removed"

# Place the new cells near what they connect to
# Each new cell starts at the mean of its neighbours' centres, rev C1's
# cells fixed and the new ones moving, over rounds, so that chains of new
# cells spread between their fixed ends. Nets of more than 40 pins, such as
# the reset, do not pull.
set pull_limit 40
set positions [dict create]
set neighbours [dict create]
foreach inst $new_cells {
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $pull_limit} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $is_new [$other_inst getName]]} {
                lappend moving [$other_inst getName]
            } else {
                lappend fixed [centre $other_inst]
            }
        }
    }
    dict set neighbours [$inst getName] [list $fixed $moving]
}
set core [$block getCoreArea]
set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_cells {
    dict set positions [$inst getName] $core_centre
}
for {set round 0} {$round < 60} {incr round} {
    set next [dict create]
    dict for {name pair} $neighbours {
        lassign $pair fixed moving
        set points $fixed
        foreach other $moving {
            lappend points [dict get $positions $other]
        }
        if {[llength $points] == 0} {
            dict set next $name [dict get $positions $name]
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set next $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
    set positions $next
}

# Free the sites and legalize the new cells alone
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $new_cells {
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set spread 0
foreach inst $new_cells {
    set spread [expr {max($spread, [distance [centre $inst] [dict get $positions [$inst getName]]])}]
}
puts [format "revd: new cells legalized, at most %.1f um from their aims" [microns $spread]]

# Clock each new flop from a leaf near it
foreach flop $new_flops {
    set leaf [ungated_leaf [centre $flop]]
    [$flop findITerm CLK] connect $leaf
}
puts "revd: [llength $new_flops] new flops on [dict size $leaf_use] ungated leaves"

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

set flop_by_name [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        dict set flop_by_name [string map {\\ ""} [$inst getName]] $inst
    }
}
proc chain_flop {name} {
    global flop_by_name
    if {![dict exists $flop_by_name $name]} {
        error "revd: chain flop $name is not in the layout"
    }
    dict get $flop_by_name $name
}

# Stitch the new flops into every core clock chain
# Each chain takes a share that keeps the core chains within one flop of
# each other, as in rev C1. Chain by chain, the share enters after the
# chain flop nearest to the new flops still left, among those whose clock,
# and the next flop's, arrive within the chain tolerance of the median, and
# takes the flops left nearest to it, in the order of a nearest-neighbour
# walk. The hclk chain stays as it is, since a core flop on it would need
# a lockup latch.
set core_chains [lmap index [lsort -integer [dict keys $chains]] {
    expr {[dict get $chains $index clock] eq "core_clk" ? $index : [continue]}
}]
set total [llength $new_flops]
foreach index $core_chains {
    incr total [llength [dict get $chains $index flops]]
}
set base [expr {$total / [llength $core_chains]}]
set extra [expr {$total % [llength $core_chains]}]
set shares [dict create]
foreach index [lsort -command {apply {{a b} {
    global chains
    expr {[llength [dict get $chains $b flops]] - [llength [dict get $chains $a flops]]}
}}} $core_chains] {
    set target [expr {$base + ($extra > 0 ? 1 : 0)}]
    if {$extra > 0} {
        incr extra -1
    }
    set share [expr {$target - [llength [dict get $chains $index flops]]}]
    if {$share < 0} {
        error "revd: chain $index is longer than its balanced length"
    }
    dict set shares $index $share
}
puts "revd: core chains balanced to $base or [expr {$base + 1}] flops"

# A chain's entry takes twice the leaf tolerance, since the new scan
# paths are padded for hold below and shift runs at 100 MHz.
set chain_tolerance [expr {2 * $leaf_tolerance}]
set pool $new_flops
set stitched {}
foreach index $core_chains {
    set share [dict get $shares $index]
    if {$share == 0 || [llength $pool] == 0} {
        continue
    }
    set names [dict get $chains $index flops]
    set best ""
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
        set previous [chain_flop [lindex $names $position]]
        set next [chain_flop [lindex $names [expr {$position + 1}]]]
        if {abs([dict get $flop_arrivals [$previous getName]] - $median_arrival) > $chain_tolerance
            || abs([dict get $flop_arrivals [$next getName]] - $median_arrival) > $chain_tolerance} {
            continue
        }
        set point [centre $previous]
        foreach flop $pool {
            set here [distance [centre $flop] $point]
            if {$best eq "" || $here < [lindex $best 1]} {
                set best [list $position $here]
            }
        }
    }
    if {$best eq ""} {
        error "revd: chain $index has no place for new flops"
    }
    lassign $best position here
    set previous [chain_flop [lindex $names $position]]
    set next [chain_flop [lindex $names [expr {$position + 1}]]]
    set scan_enable [[$previous findITerm SE] getNet]
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect

    # Take the share by a nearest-neighbour walk from the entry flop
    set order {}
    set point [centre $previous]
    while {[llength $order] < $share && [llength $pool] > 0} {
        set nearest [lindex $pool 0]
        foreach flop $pool {
            if {[distance [centre $flop] $point] < [distance [centre $nearest] $point]} {
                set nearest $flop
            }
        }
        lappend order $nearest
        set pool [lsearch -all -inline -not -exact $pool $nearest]
        set point [centre $nearest]
    }

    # Chain the share between the two flops
    foreach flop $order {
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $scan_in
        mark_changed $scan_in
        set scan_in [[$flop findITerm QN] getNet]
        if {$scan_in eq "NULL"} {
            set scan_in [odb::dbNet_create $block "revd_scan_[llength $stitched]"]
            [$flop findITerm QN] connect $scan_in
        }
        lappend stitched $flop
    }
    [$next findITerm SI] connect $scan_in
    mark_changed $scan_in
    mark_changed $scan_enable
    set new_names [lmap flop $order {string map {\\ ""} [$flop getName]}]
    dict set chains $index flops [concat [lrange $names 0 $position] $new_names [lrange $names [expr {$position + 1}] end]]
    foreach flop $order name $new_names {
        dict set flop_by_name $name $flop
    }
    puts [format "revd: %d flops into chain %d after %s, %.1f um away" [llength $order] $index \
        [$previous getName] [microns $here]]
}
if {[llength $pool] > 0} {
    error "revd: [llength $pool] new flops found no chain"
}

# Pad hold on the new scan paths at the fast corner
# Shift is timed by holding scan_en at 1. A path that misses the margin
# gets buffers ahead of its scan input.
set scan_hold_margin 10.0
set scan_buffer_limit 3
set scan_buffers 0
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
estimate_parasitics -placement
set scan_ends {}
foreach flop $stitched {
    lappend scan_ends $flop
    set output [[$flop findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend scan_ends [$iterm getInst]
        }
    }
}
foreach inst [lsort -unique $scan_ends] {
    for {set round 0} {$round <= $scan_buffer_limit} {incr round} {
        set path [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins "[$inst getName]/SI"]] 0]
        if {$path eq ""} {
            error "revd: no scan path ends at [$inst getName]/SI"
        }
        set slack [expr {[$path slack] * 1e12}]
        if {$slack >= $scan_hold_margin} {
            break
        }
        if {$round == $scan_buffer_limit} {
            error "revd: scan hold at [$inst getName]/SI still misses after $scan_buffer_limit buffers"
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $eco_pad_cell -load_pins [get_pins "[$inst getName]/SI"] \
            -location [list [microns $x] [microns $y]] -buffer_name revd_scan_hold_$scan_buffers \
            -net_name revd_scan_hold_net_$scan_buffers
        lappend new_cells [$block findInst revd_scan_hold_$scan_buffers]
        dict set is_new revd_scan_hold_$scan_buffers 1
        mark_changed [$block findNet revd_scan_hold_net_$scan_buffers]
        incr scan_buffers
        estimate_parasitics -placement
        puts [format "revd: scan hold at %s/SI %.1f ps, buffer added" [$inst getName] $slack]
    }
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
puts "revd: $scan_buffers scan hold buffers"
if {$scan_buffers > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {![string match revd_scan_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Keep rev C1's cells out of every repair
# Only the new cells are sized and only nets are buffered, so that the
# change stays within its instance budget and rev C1's logic keeps its cells.
set kept {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
        lappend kept [$inst getName]
    }
}
set_dont_touch [get_cells $kept]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# Aim setup repair past zero
# The new adders are ripple chains that the repair shortens by sizing, and
# sign-off's own extraction differs from this one by a few ps, so the
# repair aims at a margin instead of at zero.
set revd_setup_margin [expr {max($eco_setup_margin, 20)}]

# Let repair spend area on the new logic
# Options of the repair beyond OpenROAD's own come from the tools hook.
set hook [file join [file dirname [info script]] .. tools repair_options.tcl]
if {[file exists $hook]} {
    source $hook
}

# Size the new logic on placed wires before routing
# Synthesis gives the new adders its smallest cells, which miss the clock
# by far once placed, and each repair after routing gains only part of it
# before the changed nets are routed again.
set placed_masters [dict create]
foreach inst [$block getInsts] {
    dict set placed_masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $revd_setup_margin -skip_pin_swap -skip_buffer_removal
set sized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_masters $name]} {
        lappend new_cells $inst
        dict set is_new $name 1
        lappend sized $inst
    } elseif {[dict get $placed_masters $name] ne [[$inst getMaster] getName]} {
        lappend sized $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $sized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $sized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            mark_changed $net
        }
    }
}
puts "revd: [llength $sized] new cells sized or added on placed wires"

# Write the chain list of rev D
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

# Route the new and changed nets
# The wires of every net whose connections changed are cleared, and the
# router keeps all other wires.
global_connect
global_route -start_incremental
set cleared 0
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "revd: [dict size $changed_nets] nets to route, $cleared of them cleared of their wires"
global_route -end_incremental
detailed_route -output_drc $report_dir/${revd_stage}_drc.rpt \
    -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
set violations [drt::detailed_route_num_drvs]
filler_placement $filler_cells
global_connect
extract_routed $revd_stage
report_corner_slack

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

proc failures {} {
    global revd_setup_margin
    set counts [dict create setup 0 hold [dict size [hold_ends]] electrical [limit_violations]]
    foreach corner {slow fast} {
        if {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12 < $revd_setup_margin} {
            dict incr counts setup
        }
    }
    return $counts
}

set failing [failures]
puts "revd: failing after routing: $failing"
for {set round 1} {$round <= $eco_rounds && [tcl::mathop::+ {*}[dict values $failing]] > 0} {incr round} {
    puts "revd: repair round $round"
    remove_fillers
    set round_before [dict create]
    foreach inst [$block getInsts] {
        dict set round_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    if {[dict get $failing electrical]} {
        repair_design
    }
    if {[dict get $failing setup]} {
        repair_timing -setup -setup_margin $revd_setup_margin -skip_pin_swap -skip_buffer_removal
    }
    if {[dict get $failing hold]} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $round_before $name] || [lindex [dict get $round_before $name] 0] ne [[$inst getMaster] getName]} {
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
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        mark_changed $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "revd: [llength $changed] cells added or resized, [dict size $nets] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $report_dir/${revd_stage}_drc.rpt \
        -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
    set violations [drt::detailed_route_num_drvs]
    filler_placement $filler_cells
    global_connect
    extract_routed $revd_stage
    set failing [failures]
    puts "revd: failing after round $round: $failing"
}
report_corner_slack

# Time the new logic on extracted wires
foreach corner {slow fast} {
    set worst ""
    foreach flop $new_flops {
        set path [lindex [find_timing_paths -path_delay max -scenes $corner -to [get_pins "[$flop getName]/D"]] 0]
        if {$path ne "" && ($worst eq "" || [$path slack] < [lindex $worst 1])} {
            set worst [list [$flop getName] [$path slack]]
        }
    }
    puts [format "revd: worst setup into a new flop at %s: %.1f ps at %s" $corner [expr {[lindex $worst 1] * 1e12}] [lindex $worst 0]]
}
report_checks -path_delay min_max -group_path_count 20 -format end > $report_dir/${revd_stage}_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${revd_stage}_checks.rpt
check_placement -verbose

# Count what changed
# Fill is left out, since it is removed and inserted again.
set counts [dict create added 0 resized 0 moved 0 removed 0]
set clock_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $cells_before $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $cells_before $name] old_master old_location old_orient
    if {$old_master ne [[$inst getMaster] getName]} {
        dict incr counts resized
    } elseif {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
        dict incr counts moved
    } else {
        continue
    }
    if {[string match clk* $name] || [string match ICG* $old_master] || [$inst isBlock]} {
        incr clock_changes
    }
}
dict for {name value} $cells_before {
    if {![string match FILLER* [lindex $value 0]] && [$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
set touched [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved]}]
puts "revd: [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts resized] resized,\
 [dict get $counts moved] moved, $touched touched, [dict size $changed_nets] nets rerouted, 0 spares used"
if {$clock_changes > 0} {
    error "revd: $clock_changes clock cells or SRAMs changed"
}

# Write the changes
set handle [open $layout_dir/${revd_stage}_changes.txt w]
puts $handle "# added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized],\
 moved [dict get $counts moved], nets rerouted [dict size $changed_nets], spares used 0"
foreach flop $new_flops {
    puts $handle "register [string map {\\ ""} [$flop getName]] [[[$flop findITerm CLK] getNet] getName]"
}
foreach line $removed {
    puts $handle "removed $line"
}
dict for {name net} $changed_nets {
    puts $handle "net $name"
}
close $handle

write_summary $revd_stage none $violations
save_routed_stage $revd_stage
