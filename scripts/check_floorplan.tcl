# Seille-EQ floorplan check

source [file join [file dirname [info script]] .. flow common.tcl]

# Targets of the specification
set target_utilization 52.0
set target_aspect 1.5
set target_keepout 20.0
set target_chains 16
set target_host_chain 15
set target_channel 10.0
set free_north_from 130.0
set planned_core_width 192.0
set utilization_tolerance 2.0
set density_limit 70.0

# Targets of the compact derivative
# Its floorplan stage stops beyond half a point of the planned utilization.
# The kernel SRAMs face east and the history SRAMs stand upright in the
# south-east. The north edge is free of macros over the keep-out only. The
# chains hold every flop of the design but the reset synchronizers, and the
# spare groups stay off them.
set compact [expr {$flow_grade eq "compact"}]
if {$compact} {
    set target_utilization 60.0
    set utilization_tolerance 0.5
    set density_limit 75.0
    set kernel_orient MY
    set history_orient R0
    set target_design_flops 7852
    set spare_tags {inv0 inv1 nand0 nand1 nor0 nor1 aoi oai xor buf dff0 dff1 tie}
}

# Targets of rev E
# Rev E has rev A's floorplan, and the compact derivative's full scan and
# spare groups.
set reve [expr {$flow_grade eq "reve"}]
if {$reve} {
    set target_design_flops 7954
    set spare_tags {inv0 inv1 nand0 nand1 nor0 nor1 aoi oai xor buf dff0 dff1 tie}
}

set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set tweak [expr {[info exists ::env(CHECK_FLOORPLAN_TWEAK)] ? $::env(CHECK_FLOORPLAN_TWEAK) : ""}]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Inputs of a level built by an ECO
# Such a level has no floorplan or placement stages of its own. It is judged
# on its routed layout, its own chain list and its output pin order, with
# the utilization of the floorplan that it descends from, and leaves out
# the items of stages that it never ran.
set floorplan_def [setting CHECK_FLOORPLAN_START_DEF $layout_dir/2_scan.def]
set global_def [setting CHECK_FLOORPLAN_GLOBAL_DEF $layout_dir/4_1_global.def]
set placed_def [setting CHECK_FLOORPLAN_LAYOUT_DEF $layout_dir/4_place.def]
set chain_file [setting CHECK_FLOORPLAN_CHAINS $layout_dir/scan_chains.txt]
set skipped_items [setting CHECK_FLOORPLAN_SKIP ""]
if {[setting CHECK_FLOORPLAN_PIN_ORDER ""] ne ""} {
    set output_pin_edge north
    set output_pin_order $::env(CHECK_FLOORPLAN_PIN_ORDER)
}
set passed 0
set failed 0

proc report {ok item detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $detail"
    } else {
        incr failed
        puts "FAIL $item: $detail"
    }
}

# Run one item, so that an item that can't run fails alone
proc item {name body} {
    if {$name in $::skipped_items} {
        puts "SKIP $name: left out by CHECK_FLOORPLAN_SKIP"
        return
    }
    if {[catch {uplevel 1 $body} message]} {
        report 0 $name "could not run: $message"
    }
}

# Read a layout into a database of its own
proc read_layout {def_file} {
    global platform_dir vt_tags macro_master
    if {![file exists $def_file]} {
        error "$def_file is missing"
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        odb::read_lef $db $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    odb::read_lef $db $platform_dir/lef/$macro_master.lef
    odb::read_def [$db getTech] $def_file
    return [[$db getChip] getBlock]
}

proc um {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc overlap {a b} {
    expr {max(0, min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])) *
          double(max(0, min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])))}
}

proc keepout_box {block} {
    global target_keepout
    set die [$block getDieArea]
    set size [expr {round($target_keepout * [$block getDbUnitsPerMicron])}]
    odb::new_Rect [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]
}

proc layer_index {name} {
    if {![regexp {^M(\d)$} $name -> index]} {
        error "unknown layer $name"
    }
    return $index
}

# Read the layouts
# The global placement serves the density alone.
set layouts [dict create floorplan $floorplan_def global $global_def placed $placed_def]
dict for {stage file} $layouts {
    if {$stage eq "global" && "density" in $skipped_items} {
        dict set layouts $stage ""
        continue
    }
    puts "floorplan: $stage layout $file"
    if {[catch {read_layout $file} block]} {
        report 0 "read $stage" $block
        dict set layouts $stage ""
    } else {
        dict set layouts $stage $block
    }
}
set placed [dict get $layouts placed]

# Pile cells of the global placement onto one logic cell near the core
# centre, as many as fill a whole 40 x 40 um window
proc pile_cells {block} {
    set core [$block getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set cells {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock] && ![$inst isFixed]} {
            lappend cells $inst
        }
    }
    set target [lindex [lsort -integer -index 0 [lmap inst $cells {
        lassign [$inst getLocation] x y
        list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $inst
    }]] 0 1]
    lassign [$target getLocation] x y
    set units [$block getDbUnitsPerMicron]
    set wanted [expr {40.0 * 40.0 * $units * $units}]
    set piled 0.0
    set moved 0
    foreach inst $cells {
        if {$piled >= $wanted} {
            break
        }
        if {$inst eq $target} {
            continue
        }
        $inst setLocation $x $y
        set piled [expr {$piled + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        incr moved
    }
    puts [format "tweak: piled %d cells of %.0f um2 onto %s at %.1f %.1f um" $moved \
        [expr {$piled / $units / $units}] [$target getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Tie one spare flop's pin to a net of the design: the clock of a chain
# flop, or the net that feeds a chain flop's scan input
proc spoil_spare {block pin} {
    set spare ""
    set flop ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            if {$spare eq ""} {
                set spare $inst
            }
        } elseif {$flop eq "" && [[$inst findITerm SI] getNet] ne "NULL"} {
            set flop $inst
        }
    }
    if {$spare eq "" || $flop eq ""} {
        report 0 tweak "no spare flop or no chain flop to spoil"
        return
    }
    set net [[$flop findITerm $pin] getNet]
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    puts "tweak: [$spare getName] $pin on [$net getName], the $pin net of [$flop getName]"
}

# Spoil the placed layout on request
# This shows that the check fails on a bad input: the first kernel SRAM is
# turned on its side and moved off the M4 tracks, or kernel SRAM K3 is
# removed.
if {$tweak eq "macro" && $placed ne ""} {
    foreach inst [$placed getInsts] {
        if {[string match $kernel_pattern [$inst getName]] && [$inst isBlock]} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocationOrient R90
            $inst setLocation [expr {$x + 5}] [expr {$y + 7}]
            puts "tweak: turned [$inst getName] to R90 and moved it off the tracks"
            break
        }
    }
} elseif {$tweak eq "missing" && $placed ne ""} {
    foreach inst [$placed getInsts] {
        if {[$inst isBlock] && [string match $kernel_pattern [$inst getName]] && [regexp {kernel\D*3\D} [$inst getName]]} {
            puts "tweak: removed [$inst getName]"
            odb::dbInst_destroy $inst
            break
        }
    }
} elseif {$tweak eq "order"} {
    puts "tweak: the pin order file is read in reverse"
} elseif {$tweak eq "density" && [dict get $layouts global] ne ""} {
    pile_cells [dict get $layouts global]
} elseif {$tweak in {spare_clock spare_scan_in} && $placed ne ""} {
    spoil_spare $placed [expr {$tweak eq "spare_clock" ? "CLK" : "SI"}]
} elseif {$tweak ne ""} {
    report 0 tweak "unknown tweak '$tweak'"
}

# Utilization at the floorplan
item utilization {
    set block [dict get $layouts floorplan]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
    set aspect [expr {double([$core dx]) / [$core dy]}]
    if {$compact} {
        set detail [format "%.2f%% of a %.3f x %.3f um core at the floorplan, target %.0f%% within %.1f points" \
            $utilization [um $block [$core dx]] [um $block [$core dy]] $target_utilization $utilization_tolerance]
    } else {
        set detail [format "%.1f%% of a %.1f x %.1f um core at the floorplan, target %.0f%%" $utilization \
            [um $block [$core dx]] [um $block [$core dy]] $target_utilization]
    }
    report [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization $detail
    report [expr {abs($aspect - $target_aspect) <= 0.05}] aspect [format "core width over height %.3f" $aspect]
}

# Outline of an ECO level
# Its utilization is read from another level's floorplan, which holds only
# while both have one die and one core.
if {[setting CHECK_FLOORPLAN_START_DEF ""] ne ""} {
    item outline {
        set start [dict get $layouts floorplan]
        set boxes {}
        foreach block [list $start $placed] {
            lappend boxes [lmap rect [list [$block getDieArea] [$block getCoreArea]] {
                lmap corner [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {format %.3f [um $block $corner]}
            }]
        }
        report [expr {[lindex $boxes 0] eq [lindex $boxes 1]}] outline \
            "die and core [lindex $boxes 1] um in [file tail $placed_def], [lindex $boxes 0] um in [file tail $floorplan_def]"
    }
}

# Keep-out
item keep-out {
    set block $placed
    set keepout [keepout_box $block]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlap [$inst getBBox] $keepout] > 0} {
            lappend intruders [$inst getName]
        }
    }
    report [expr {[llength $intruders] == 0}] "keep-out cells" \
        "[llength $intruders] instances inside [format {%.1f %.1f} [um $block [$keepout xMin]] [um $block [$keepout yMin]]] to the corner [lrange $intruders 0 2]"

    set hard 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [overlap [$blockage getBBox] $keepout] == [overlap $keepout $keepout]} {
            set hard 1
        }
    }
    report $hard "keep-out placement blockage" "a hard blockage covers the keep-out: $hard"

    set rows 0
    foreach row [$block getRows] {
        if {[overlap [$row getBBox] $keepout] > 0} {
            incr rows
        }
    }
    report [expr {$rows == 0}] "keep-out rows" "$rows rows reach into the keep-out"

    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[overlap $box $keepout] == [overlap $keepout $keepout]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7} {expr {$layer in $covered ? [continue] : $layer}}]
    report [expr {[llength $missing] == 0}] "keep-out routing blockages" \
        "blocked layers [lsort -unique $covered], missing $missing"
}

# Pin sides
item pins {
    set block $placed
    set output_x [dict create]
    set die [$block getDieArea]
    set keepout [keepout_box $block]
    set host {hsel haddr htrans hwrite hsize hwdata hready hrdata hreadyout hresp}
    set clocks {core_clk core_rst_n hclk hresetn}
    set test {test_mode scan_en scan_in scan_out}
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        set name [$bterm getName]
        regexp {^[^\[]*} $name base
        set box [$bterm getBBox]
        set west [expr {[$box xMin] == [$die xMin]}]
        set east [expr {[$box xMax] == [$die xMax]}]
        set south [expr {[$box yMin] == [$die yMin]}]
        set north [expr {[$box yMax] == [$die yMax]}]
        if {[string match in_* $name]} {
            set ok $west
        } elseif {[string match out_* $name] && ($::compact || $::output_pin_edge eq "north")} {
            set ok [expr {$north && [$box xMax] <= [$keepout xMin]}]
            dict set output_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {[string match out_* $name]} {
            set ok [expr {$east && [$box yMin] >= [$die yMax] / 2 && [$box yMax] <= [$keepout yMin]}]
        } elseif {$base in $clocks && $::compact} {
            set ok $south
        } elseif {$base in $clocks} {
            set ok [expr {$south && [$box xMin] >= [$die xMax] / 4 && [$box xMax] <= 3 * [$die xMax] / 4}]
        } elseif {$base in $host || $base in $test} {
            set ok $south
        } else {
            set ok 0
        }
        if {[overlap $box $keepout] > 0 || [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            set ok 0
        }
        if {!$ok} {
            lappend wrong $name
        }
    }
    report [expr {[llength $wrong] == 0 && $count > 0}] "pin sides" \
        "$count pins, [llength $wrong] on the wrong edge [lrange $wrong 0 4]"

    # North outputs stand west to east in the order of the pin order file
    if {$::compact || $::output_pin_edge eq "north"} {
        set order [read_pin_order $::output_pin_order]
        if {$::tweak eq "order"} {
            set order [lreverse $order]
        }
        set placed_order [lmap entry [lsort -integer -index 1 [lmap {name x} $output_x {list $name $x}]] {lindex $entry 0}]
        set first [lsearch -exact -not [lmap a $order b $placed_order {expr {$a eq $b}}] 1]
        report [expr {$order eq $placed_order}] "output pin order" \
            "[llength $placed_order] outputs on the north edge, [llength $order] in [file tail $::output_pin_order], first difference at position $first"
    }
}

# Macros
# Every kernel SRAM K0 to K7 and history SRAM H0 to H3 is built at every
# tap count.
set expected_macros 12
set expected_sram_names {}
foreach index {0 1 2 3 4 5 6 7} {
    lappend expected_sram_names "kernel $index"
}
foreach index {0 1 2 3} {
    lappend expected_sram_names "history $index"
}

# Place of one SRAM in the compact derivative
# Kernel SRAMs 0 to 3 stand in the south row and 4 to 7 in the north row,
# mirrored so that their pins face east. The history SRAMs stand upright
# with their centres in the south-east quarter. No macro reaches the north edge over the keep-out.
proc compact_macro {block inst sram problems_name} {
    upvar 1 $problems_name problems
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set name [$inst getName]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set south [expr {[$box yMin] - [$core yMin] < $row_height}]
    set north [expr {[$core yMax] - [$box yMax] < $row_height}]
    lassign $sram kind index
    if {$kind eq "kernel"} {
        if {[$inst getOrient] ne $::kernel_orient} {
            lappend problems "$name orientation [$inst getOrient], not $::kernel_orient"
        }
        if {$index < 4 && !$south} {
            lappend problems "$name not in the south row"
        } elseif {$index >= 4 && !$north} {
            lappend problems "$name not in the north row"
        }
    } elseif {$kind eq "history"} {
        if {[$inst getOrient] ne $::history_orient} {
            lappend problems "$name orientation [$inst getOrient], not $::history_orient"
        }
        if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax] || [$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]} {
            lappend problems "$name outside the south-east quarter"
        }
    }
    if {$north && [$box xMax] > [$::keepout_box_placed xMin]} {
        lappend problems "$name on the north edge over the keep-out"
    }
}

item macros {
    set block $placed
    set keepout_box_placed [keepout_box $block]
    set core [$block getCoreArea]
    set tech [$block getTech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set m4 [$tech findLayer M4]
    set tracks [$block findTrackGrid $m4]
    set track_origin [lindex [$tracks getGridPatternY 0] 0]
    set track_step [lindex [$tracks getGridPatternY 0] 2]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set sliver [expr {14 * [$block getDbUnitsPerMicron]}]
    set scale [expr {[um $block [$core dx]] / $planned_core_width}]
    set free_north [expr {[$core xMin] + round($scale * $free_north_from * [$block getDbUnitsPerMicron])}]
    set macros {}
    set problems {}
    set found_sram_names {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        lappend macros $inst
        set name [$inst getName]
        set sram ""
        if {[string match $kernel_pattern $name] && [regexp {kernel\D*(\d+)} $name -> index]} {
            set sram "kernel [scan $index %d]"
            lappend found_sram_names $sram
        } elseif {[string match $history_pattern $name] && [regexp {history\D*(\d+)} $name -> index]} {
            set sram "history [scan $index %d]"
            lappend found_sram_names $sram
        } else {
            lappend problems "$name is neither a kernel nor a history SRAM"
        }
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getOrient] ni {R0 MY}} {
            lappend problems "$name orientation [$inst getOrient]"
        }
        if {$::compact} {
            compact_macro $block $inst $sram problems
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name outside the core"
        }
        if {$x % $grid || $y % $grid} {
            lappend problems "$name off the manufacturing grid"
        }
        set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
            [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]
        foreach gap $gaps {
            if {$gap >= $row_height && $gap < $sliver} {
                lappend problems "$name leaves a sliver of [um $block $gap] um at the core edge"
            }
        }
        if {!$::compact && [$box yMax] > [$core yMax] - $row_height && [$box xMax] > $free_north} {
            lappend problems "$name on the north edge east of [um $block $free_north] um"
        }
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] ne $m4} {
                        continue
                    }
                    set centre [expr {$y + ([$geometry yMin] + [$geometry yMax]) / 2}]
                    if {($centre - $track_origin) % $track_step} {
                        lappend problems "$name pin [$mterm getName] off the M4 tracks"
                        break
                    }
                }
            }
        }
    }
    foreach sram $::expected_sram_names {
        if {$sram ni $found_sram_names} {
            lappend problems "$sram missing"
        }
    }
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set a [[lindex $macros $i] getBBox]
            set b [[lindex $macros $j] getBBox]
            set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
            if {$gap < round($target_channel * [$block getDbUnitsPerMicron])} {
                lappend problems "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] [um $block $gap] um apart"
            }
        }
    }
    report [expr {$count == $::expected_macros && [llength $problems] == 0}] macros \
        "$count macros of $::expected_macros, [llength $problems] problems [lrange [lsort -unique $problems] 0 3]"
}

# Trace nets through buffers and inverters
proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The AND with scan_en in front of each scan output passes its A input
proc is_scan_out_gate {inst} {
    string match scan_out_gate_* [$inst getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [clock_port $net]}
}

# Collect the scan inputs and ports that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst] || ([is_scan_out_gate $inst] && [[$iterm getMTerm] getName] eq "A")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc driving_flop {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm D] ne "NULL"} {
            return $inst
        }
        if {[is_scan_out_gate $inst]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {![is_buffer $inst]} {
            return ""
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Scan chains
item "scan chains" {
    set block $placed
    set listed [dict create]
    set file_handle [open $chain_file]
    foreach line [split [read $file_handle] \n] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock input output length]} {
            dict set listed $index [dict create clock $clock length $length flops {}]
        } elseif {[regexp {^flop (\d+) (\d+) (\S+)$} $line -> index position name]} {
            dict with listed $index {
                lappend flops $name
            }
        } elseif {$line ne "" && ![string match #* $line]} {
            error "unreadable line in scan_chains.txt: $line"
        }
    }
    close $file_handle
    report [expr {[dict size $listed] == $target_chains}] "scan chain count" \
        "[dict size $listed] chains listed, $target_chains wanted"

    set on_chains [dict create]
    set core_lengths {}
    for {set index 0} {$index < $target_chains} {incr index} {
        set wanted_clock [expr {$index == $target_host_chain ? "hclk" : "core_clk"}]
        set traced {}
        set problem ""
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        while {$problem eq ""} {
            set loads [scan_loads $net]
            set flops [lsearch -all -inline -index 0 $loads flop]
            set ports [lsearch -all -inline -index 0 $loads port]
            if {[llength $flops] == 1} {
                set flop [lindex $flops 0 1]
                if {[dict exists $on_chains $flop]} {
                    set problem "[$flop getName] is on two chains"
                    break
                }
                dict set on_chains $flop $index
                lappend traced $flop
                set net [[$flop findITerm QN] getNet]
            } elseif {[llength $flops] == 0 && [list port "scan_out\[$index\]"] in $ports} {
                break
            } else {
                set problem "[llength $flops] scan inputs and ports [lmap port $ports {lindex $port 1}] after [llength $traced] flops"
            }
        }
        set clocks [lsort -unique [lmap flop $traced {flop_clock $flop}]]
        set names [lmap flop $traced {string map {\\ {}} [$flop getName]}]
        set last [lindex $traced end]
        if {$problem eq "" && [dict exists $listed $index] && $names ne [dict get $listed $index flops]} {
            set problem "the layout differs from scan_chains.txt"
        }
        if {$problem eq "" && $clocks ne [list $wanted_clock]} {
            set problem "clocked by $clocks, not $wanted_clock"
        }
        if {$problem eq "" && $last ne ""} {
            set source [driving_flop [[$last findITerm D] getNet]]
            if {$source ne "" && [flop_clock $source] ne [flop_clock $last]} {
                set problem "ends on the synchronizer stage [$last getName]"
            }
        }
        if {$index != $target_host_chain} {
            lappend core_lengths [llength $traced]
        }
        report [expr {$problem eq "" && [llength $traced] > 0}] "scan chain $index" \
            "[llength $traced] flops on [join $clocks ,] $problem"
    }

    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    report [expr {$spread <= 1}] "scan chain balance" \
        "core chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"

    set loose {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $on_chains $inst] && ![string match spare_* [$inst getName]]} {
            lappend loose [$inst getName]
        }
    }
    report [expr {[llength $loose] == 0}] "scan coverage" \
        "[dict size $on_chains] scan flops on chains, [llength $loose] left off [lrange $loose 0 2]"
}

# Flops of the design on the chains
# Every flop of the logic is on a chain but the reset synchronizers, which
# the scan plan leaves out by name.
if {$compact || $reve} {
    item "scan flop count" {
        set design_flops 0
        set excluded 0
        foreach inst [$placed getInsts] {
            if {![is_flop [$inst getMaster]] || [string match spare_* [$inst getName]]} {
                continue
            }
            incr design_flops
            set name [string map {\\ {}} [$inst getName]]
            foreach pattern $scan_exclude {
                if {[string match $pattern $name]} {
                    incr excluded
                    break
                }
            }
        }
        set chained [dict size $on_chains]
        set listed_length 0
        dict for {index chain} $listed {
            incr listed_length [dict get $chain length]
        }
        report [expr {$design_flops == $target_design_flops && $chained + $excluded == $design_flops
                && $listed_length == $chained}] "scan flop count" \
            "$chained flops on the chains ($listed_length listed) and $excluded reset synchronizer flops off them,\
            $design_flops flops in the design, $target_design_flops wanted"
    }
}

# Spare groups
# Each group holds one cell of each tag, fixed in place. Every input of its
# cells is on the group's own tie net, which its tie-low cell alone drives,
# and no spare flop is on a chain.
if {$compact || $reve} {
    item spares {
        set groups [dict create]
        foreach inst [$placed getInsts] {
            if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group tag]} {
                dict set groups $group $tag $inst
            }
        }
        set problems {}
        set cells 0
        set flops 0
        dict for {group members} $groups {
            incr cells [dict size $members]
            if {[lsort [dict keys $members]] ne [lsort $spare_tags]} {
                lappend problems "group $group holds [lsort [dict keys $members]]"
            }
            dict for {tag inst} $members {
                set master [[$inst getMaster] getName]
                if {![$inst isFixed]} {
                    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
                }
                if {$tag eq "tie" && ![string match TIELO* $master]} {
                    lappend problems "[$inst getName] is $master"
                }
                if {[string match dff* $tag] && ![string match SDFHx*_ASAP7_75t_L $master]} {
                    lappend problems "[$inst getName] is $master"
                }
            }
        }
        report [expr {[dict size $groups] > 0 && [llength $problems] == 0}] "spare groups" \
            "[dict size $groups] groups, $cells cells, [llength $problems] problems [lrange $problems 0 2]"

        set tied 0
        set wrong {}
        dict for {group members} $groups {
            set net [$placed findNet spare_${group}_low]
            set tie [expr {[dict exists $members tie] ? [dict get $members tie] : ""}]
            if {$net eq "NULL" || $tie eq ""} {
                lappend wrong "group $group has no tie net or tie cell"
                continue
            }
            set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
            if {$drivers ne [list $tie] || [llength [$net getBTerms]]} {
                lappend wrong "[$net getName] is driven by [lmap inst $drivers {$inst getName}] and [llength [$net getBTerms]] ports"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![string match spare_${group}_* [[$iterm getInst] getName]]} {
                    lappend wrong "[$net getName] reaches [[$iterm getInst] getName]"
                }
            }
            dict for {tag inst} $members {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set pin_net [$iterm getNet]
                    if {$pin_net eq $net} {
                        incr tied
                    } else {
                        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$pin_net eq "NULL" ? "no net" : [$pin_net getName]}]"
                    }
                }
            }
        }
        report [expr {$tied > 0 && [llength $wrong] == 0}] "spare ties" \
            "$tied input pins on their group's tie net, [llength $wrong] elsewhere [lrange $wrong 0 2]"

        set chained {}
        set spare_flops 0
        dict for {group members} $groups {
            dict for {tag inst} $members {
                if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
                    continue
                }
                incr spare_flops
                if {[dict exists $on_chains $inst]} {
                    lappend chained [$inst getName]
                }
            }
        }
        dict for {index chain} $listed {
            foreach name [dict get $chain flops] {
                if {[string match spare_* $name]} {
                    lappend chained "$name (scan_chains.txt)"
                }
            }
        }
        report [expr {$spare_flops > 0 && [llength $chained] == 0}] "spares off the chains" \
            "$spare_flops spare flops, [llength $chained] on a chain [lrange $chained 0 2]"
    }
}

# Routing layers
item "routing layers" {
    lassign [split $signal_layers -] low high
    lassign [split $clock_layers -] clock_low clock_high
    set ok [expr {[layer_index $low] >= 1 && [layer_index $high] <= 7 && [layer_index $clock_low] >= 1 && [layer_index $clock_high] <= 7}]
    report $ok "signal layers" "signals on $signal_layers, clocks on $clock_layers, within M1 to M7"

    set block $placed
    set layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    report [expr {$layers eq {M9}}] "supply pins" "supply pins on [join $layers ,]"

    # Scan the routed nets of the DEF for signal wiring above M7
    set high_wires {}
    set def_handle [open $placed_def]
    set in_nets 0
    set net ""
    while {[gets $def_handle line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            set in_nets 0
        } elseif {$in_nets} {
            regexp {^\s*-\s+(\S+)} $line -> net
            if {[regexp {(ROUTED|FIXED|COVER|NEW)\s+M([89])\M} $line]} {
                lappend high_wires $net
            }
        }
    }
    close $def_handle
    set high_wires [lsort -unique $high_wires]
    report [expr {[llength $high_wires] == 0}] "power-only layers" \
        "[llength $high_wires] signal nets wired on M8 or M9 [lrange $high_wires 0 2]"
}

# Density at global placement
# Every 40 x 40 um window of the core, stepped by 4 um, is held below the
# limit of cell density over its free rows (70%, and 75% in the compact
# derivative). Windows with less than a tenth of their
# area in rows are left out, since a few cells there say little.
item density {
    set block [dict get $layouts global]
    set core [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set bin [expr {4 * $units}]
    set columns [expr {[$core dx] / $bin}]
    set lines [expr {[$core dy] / $bin}]
    set span 10
    for {set i 0} {$i <= $columns} {incr i} {
        for {set j 0} {$j <= $lines} {incr j} {
            set cell_bins($i,$j) 0.0
            set row_bins($i,$j) 0.0
        }
    }
    proc spread {array_name box core bin columns lines} {
        upvar 1 $array_name bins
        set x0 [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
        set x1 [expr {min($columns, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
        set y0 [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
        set y1 [expr {min($lines, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
        for {set i $x0} {$i <= $x1} {incr i} {
            set left [expr {[$core xMin] + $i * $bin}]
            set width [expr {min([$box xMax], $left + $bin) - max([$box xMin], $left)}]
            for {set j $y0} {$j <= $y1} {incr j} {
                set bottom [expr {[$core yMin] + $j * $bin}]
                set height [expr {min([$box yMax], $bottom + $bin) - max([$box yMin], $bottom)}]
                if {$width > 0 && $height > 0} {
                    set bins($i,$j) [expr {$bins($i,$j) + double($width) * $height}]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            spread cell_bins [$inst getBBox] $core $bin $columns $lines
        }
    }
    foreach row [$block getRows] {
        spread row_bins [$row getBBox] $core $bin $columns $lines
    }
    set worst 0.0
    set worst_at ""
    set windows 0
    set window_area [expr {double($span * $bin) * $span * $bin}]
    for {set i 0} {$i + $span <= $columns} {incr i} {
        for {set j 0} {$j + $span <= $lines} {incr j} {
            set cell_sum 0.0
            set row_sum 0.0
            for {set a $i} {$a < $i + $span} {incr a} {
                for {set b $j} {$b < $j + $span} {incr b} {
                    set cell_sum [expr {$cell_sum + $cell_bins($a,$b)}]
                    set row_sum [expr {$row_sum + $row_bins($a,$b)}]
                }
            }
            if {$row_sum < 0.1 * $window_area} {
                continue
            }
            incr windows
            set density [expr {$cell_sum / $row_sum}]
            if {$density > $worst} {
                set worst $density
                set worst_at [format "%.0f %.0f" [um $block [expr {[$core xMin] + $i * $bin}]] [um $block [expr {[$core yMin] + $j * $bin}]]]
            }
        }
    }
    report [expr {$windows > 0 && 100 * $worst <= $density_limit}] density \
        [format "densest of %d windows %.1f%% at %s um, limit %.0f%%" $windows [expr {100 * $worst}] $worst_at $density_limit]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
