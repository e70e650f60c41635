# Seille-EQ scan stitching

set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Trace a clock net to its port
# The walk goes back through buffers, inverters and clock gates.
proc clock_port {net} {
    global clock_ports
    if {[info exists clock_ports($net)]} {
        return $clock_ports($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    set driver [net_driver $net]
    if {$port eq "" && $driver ne ""} {
        set inst [$driver getInst]
        set gate_clock [$inst findITerm CLK]
        if {[string match ICG* [[$inst getMaster] getName]] && [$gate_clock getNet] ne "NULL"} {
            set port [clock_port [$gate_clock getNet]]
        } elseif {[is_buffer $inst]} {
            set port [clock_port [[lindex [signal_inputs $inst] 0] getNet]]
        }
    }
    set clock_ports($net) $port
    return $port
}

# Find the flop behind a data net, through buffers and inverters
proc driving_flop {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_flop [$inst getMaster]]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return ""
        }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    return ""
}

proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [clock_port $net]}
}

# Sort the scan flops by clock
# A flop whose D comes from a flop of the other clock is the first stage of
# a synchronizer. It must not end a chain, because the scan output would
# then carry a metastable value straight to the port.
set chains_by_clock [dict create core_clk {} hclk {}]
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set clock [flop_clock $inst]
    if {![dict exists $chains_by_clock $clock]} {
        error "scan stitch: [$inst getName] is clocked from '$clock'"
    }
    dict lappend chains_by_clock $clock $inst
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source ne "" && [flop_clock $source] ne $clock} {
        dict set first_stages $inst 1
    }
}
puts "scan stitch: [llength [dict get $chains_by_clock core_clk]] flops on core_clk,\
    [llength [dict get $chains_by_clock hclk]] on hclk,\
    [dict size $first_stages] synchronizer first stages"

# Order the flops along a serpentine
# The core is cut into bands of equal height, walked east and west in turn,
# so that a run of neighbours in the order is a compact patch of the core.
proc serpentine {insts bands} {
    set core [[ord::get_db_block] getCoreArea]
    set band_height [expr {double([$core dy]) / $bands}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lindex $item 2
    }
}

# Cut the order into chains
# The core flops make chains 0 to 14 of lengths that differ by one at most,
# and the hclk flops make chain 15 alone, so no chain mixes the clocks.
set core_count [expr {$scan_chain_count - 1}]
set core_order [serpentine [dict get $chains_by_clock core_clk] [expr {2 * $core_count}]]
set total [llength $core_order]
set chains {}
for {set index 0} {$index < $core_count} {incr index} {
    set from [expr {$index * $total / $core_count}]
    set to [expr {($index + 1) * $total / $core_count - 1}]
    lappend chains [list core_clk [lrange $core_order $from $to]]
}
lappend chains [list hclk [serpentine [dict get $chains_by_clock hclk] 2]]
if {[llength $chains] != $scan_chain_count || $scan_host_chain != $core_count} {
    error "scan stitch: chain count does not match the settings"
}

# Keep synchronizer first stages off the chain ends
set ordered {}
foreach chain $chains {
    lassign $chain clock flops
    set last [expr {[llength $flops] - 1}]
    for {set position $last} {$position >= 0 && [dict exists $first_stages [lindex $flops $position]]} {incr position -1} {}
    if {$position < 0} {
        error "scan stitch: a $clock chain holds only synchronizer stages"
    }
    set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]
    lappend ordered [list $clock $flops]
}
set chains $ordered

# Give a flop output a net
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# Drive a scan output from the last flop
# Until now a buffer or a tie cell holds the port low. Either is replaced by
# an AND of the last flop with scan_en, so the port is 0 in functional mode as
# in the RTL, instead of following a datapath flop that has no reset. A
# buffer of its own drives the port.
proc drive_scan_output {index flop} {
    global scan_out_gate scan_out_buffer
    set block [ord::get_db_block]
    set port_name "scan_out\[$index\]"
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block $port_name]
        $port connect $port_net
    }
    set flop_net [output_net $flop]
    set driver [net_driver $port_net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![string match BUF* $master_name] && ![string match TIE* $master_name]} {
            error "scan stitch: $port_name is driven by [$inst getName] ($master_name)"
        }
        set old_nets [lmap input [signal_inputs $inst] { $input getNet }]
        odb::dbInst_destroy $inst
        foreach old_net $old_nets {
            if {$old_net eq "NULL"} {
                continue
            }
            set tie [net_driver $old_net]
            if {$tie ne "" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
                odb::dbInst_destroy [$tie getInst]
                odb::dbNet_destroy $old_net
            }
        }
    }
    set gated_net [odb::dbNet_create $block scan_out_gated_$index]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$index]
    [$gate findITerm Y] connect $gated_net
    [$gate findITerm A] connect $flop_net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$index]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $port_net
    lassign [$flop getLocation] x y
    foreach inst [list $gate $buffer] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Stitch the chains
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "# chain index clock scan_in scan_out length, then each flop from scan_in to scan_out"
set index 0
foreach chain $chains {
    lassign $chain clock flops
    set input_port [$block findBTerm "scan_in\[$index\]"]
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $input_port connect $previous
    }
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $flop]
    }
    drive_scan_output $index [lindex $flops end]

    puts $chain_file "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $flops]"
    set position 0
    foreach flop $flops {
        puts $chain_file "flop $index $position [string map {\\ {}} [$flop getName]]"
        incr position
    }
    puts "scan stitch: chain $index on $clock, [llength $flops] flops, ends at [[lindex $flops end] getName]"
    incr index
}
close $chain_file
puts "scan stitch: wrote $layout_dir/scan_chains.txt"
