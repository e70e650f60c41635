# Seille-EQ clock tree

source [file join [file dirname [info script]] backend.tcl]
load_backend_stage 4_place 0
set block [ord::get_db_block]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Check the SRAM clock pins
# The SRAMs stay on core_clk while the tree is built. This tree builder
# balances their clock pins with the flops' and clocks them early in the
# spread, which eases hold at their inputs. Hung on the nearest ungated leaf
# after the tree instead, they came up to 95 ps after the latest flop. A
# level with gated SRAM clocks has exactly one clock gate on core_clk ahead
# of each pin instead.
proc sram_clock_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return [$driver getInst]
}
set sram_clock_gated [expr {[info exists sram_clock_gated] && $sram_clock_gated}]

set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name $sram_clock_pins {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$sram_clock_gated} {
            set gate [sram_clock_gate $iterm]
            if {$gate eq "NULL" || [llength [$net getITerms]] != 2} {
                error "cts: [$inst getName]/$pin_name is not alone behind a clock gate"
            }
            set net [[$gate findITerm CLK] getNet]
        }
        if {$net eq "NULL" || [$net getName] ne "core_clk"} {
            error "cts: [$inst getName]/$pin_name is not on core_clk"
        }
        lappend sram_pins $iterm
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins on core_clk[expr {$sram_clock_gated ? ", each behind a clock gate" : ""}]"

# Place each clock gate at the centroid of its sinks
# A level that asks for it moves every gate onto the mean position of the
# pins that its clock output drives, so that the tree below the gate starts
# among its sinks. An SRAM's gate then stands at the SRAM's clock pins.
if {[info exists clock_gates_at_sinks] && $clock_gates_at_sinks} {
    set moved 0
    set travel 0.0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set sinks 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
        if {$sinks == 0} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {$sum_x / $sinks - [$box getDX] / 2}]
        set y [expr {$sum_y / $sinks - [$box getDY] / 2}]
        set travel [expr {$travel + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        $inst setLocation $x $y
        incr moved
    }
    detailed_placement
    puts "cts: [format %d $moved] clock gates moved to their sinks, [format %.1f [expr {$travel / [$block getDbUnitsPerMicron] / max($moved, 1)}]] um each on average"
}

# Build the trees
# Both clocks get a tree. The clock wires are estimated on M5, where the
# router puts the trunks, instead of the platform's far more resistive mean.
# Options of the tree builder beyond OpenROAD's own, such as its bound on
# skew (clock_max_skew), come from the tools hook.
set clock_tree_options {}
set hook [file join [file dirname [info script]] .. tools clock_tree_options.tcl]
if {[file exists $hook]} {
    source $hook
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}$clock_tree_options

# Check that every SRAM hangs on tree buffers alone, or on tree buffers and
# exactly one clock gate where its clock is gated
foreach iterm $sram_pins {
    set net [$iterm getNet]
    set gates 0
    while {[$net getName] ne "core_clk"} {
        set driver [$net getFirstOutput]
        set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {[string match BUF* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {$sram_clock_gated && [string match ICG* $master] && $gates == 0} {
            incr gates
            set net [[[$driver getInst] findITerm CLK] getNet]
        } else {
            error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is clocked through [$net getName], not by tree buffers[expr {$sram_clock_gated ? " and one clock gate" : ""}] alone"
        }
    }
    if {$sram_clock_gated && $gates != 1} {
        error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock gate"
    }
}

# Advance the SRAM clocks by the gate's delay
# A gated SRAM clock pin arrives one gate delay after the leaf that clocks
# its gate. Its gate moves one level up the tree, to the net that drives
# its leaf buffer, so that the pin arrives early in the flops' spread as an
# ungated one does, which keeps the hold repair at the SRAM inputs small.
if {$sram_clock_gated && [info exists sram_clock_advance] && $sram_clock_advance} {
    set advanced 0
    foreach iterm $sram_pins {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        set clock_pin [[$driver getInst] findITerm CLK]
        set leaf [[$clock_pin getNet] getFirstOutput]
        if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
            continue
        }
        set parent [[[$leaf getInst] findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $parent
        incr advanced
    }
    puts "cts: $advanced SRAM clock gates moved one level up the tree"
}

# Order each scan chain by leaf
# A level that asks for it walks every chain again, keeping its flops, its
# last flop and the order in which it first meets each leaf of the tree,
# but taking the flops of one leaf one after the other. A scan link inside
# a leaf then has no skew to cover, which saves most of the hold buffers on
# the scan inputs. The new order goes to a chain list of its own, since the
# placed layout keeps the stitching's.
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
    proc scan_source {flop} {
        set net [[$flop findITerm SI] getNet]
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                return ""
            }
            set inst [$driver getInst]
            if {[is_flop [$inst getMaster]]} {
                return $inst
            }
            set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
        }
        return ""
    }
    set chain_file $layout_dir/scan_chains.txt
    set flops_by_name [dict create]
    foreach inst [$block getInsts] {
        if {[is_flop [$inst getMaster]]} {
            dict set flops_by_name [string map {\\ {}} [$inst getName]] $inst
        }
    }
    set chains [dict create]
    set heads [dict create]
    set stream [open $chain_file]
    while {[gets $stream line] >= 0} {
        if {[lindex $line 0] eq "chain"} {
            dict set heads [lindex $line 1] [lrange $line 1 end]
        } elseif {[lindex $line 0] eq "flop"} {
            if {![dict exists $flops_by_name [lindex $line 3]]} {
                error "cts: chain flop [lindex $line 3] is missing"
            }
            dict lappend chains [lindex $line 1] [dict get $flops_by_name [lindex $line 3]]
        }
    }
    close $stream
    set links_inside 0
    set links 0
    set stream [open $layout_dir/scan_chains_cts.txt w]
    puts $stream "# chain index clock scan_in scan_out length, then each flop from scan_in to scan_out"
    dict for {index flops} $chains {
        set next [dict create]
        set first ""
        foreach flop $flops {
            set source [scan_source $flop]
            if {$source eq ""} {
                set first $flop
            } else {
                dict set next [$source getName] $flop
            }
        }
        set order {}
        for {set flop $first} {$flop ne ""} {set flop [expr {[dict exists $next [$flop getName]] ? [dict get $next [$flop getName]] : ""}]} {
            lappend order $flop
        }
        if {[llength $order] != [llength $flops]} {
            error "cts: chain $index traces to [llength $order] of [llength $flops] flops"
        }
        set last [lindex $order end]
        set leaves {}
        set members [dict create]
        foreach flop [lrange $order 0 end-1] {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            if {![dict exists $members $leaf]} {
                lappend leaves $leaf
            }
            dict lappend members $leaf $flop
        }
        set order {}
        foreach leaf $leaves {
            lappend order {*}[dict get $members $leaf]
        }
        lappend order $last
        set previous [[lindex $order 0] findITerm SI]
        set previous [$previous getNet]
        set previous_leaf ""
        foreach flop $order {
            set leaf [[$flop findITerm CLK] getNet]
            if {$flop ne [lindex $order 0]} {
                set scan_input [$flop findITerm SI]
                $scan_input disconnect
                $scan_input connect $previous
                incr links
                if {$leaf eq $previous_leaf} {
                    incr links_inside
                }
            }
            set previous [[$flop findITerm QN] getNet]
            set previous_leaf $leaf
        }
        puts $stream "chain [dict get $heads $index]"
        set position 0
        foreach flop $order {
            puts $stream "flop $index $position [string map {\\ {}} [$flop getName]]"
            incr position
        }
    }
    close $stream
    puts "cts: scan chains ordered by leaf, $links_inside of $links links inside a leaf, in $layout_dir/scan_chains_cts.txt"
}

# Time the tree
estimate_parasitics -placement
read_constraints_after_tree
foreach corner {slow fast} {
    report_clock_latency -clock core_clk -corner $corner
}
report_corner_slack

# Repair setup, slew and hold
# Setup repair can leave long nets that it rebuffered over the slew limit,
# so slew is repaired after it. Hold is repaired at both corners at once, and
# the SRAM inputs need 50 ps of hold at each, as their Liberty view gives it
# for both.
repair_timing -setup -setup_margin $setup_margin
repair_held_nets
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the timing
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -clock core_clk -corner $corner
    report_checks -path_delay max -corner $corner -format full_clock_expanded > $report_dir/cts_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -format full_clock_expanded > $report_dir/cts_hold_$corner.rpt
}
report_design_area
write_summary 5_cts
save_stage 5_cts
