# Seille-EQ rev B checks

source [file join [file dirname [info script]] .. flow settings.tcl]

# Targets of the specification
set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set output_count 57

# Rev B keeps the clock tree of rev A, so its figures may differ only by
# what extraction of the rerouted neighbours adds.
set clock_tolerance_ps 1.0

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set all_items {pins keepout clock}
set items [setting REVB_ITEMS $all_items]
set tweak [setting REVB_TWEAK]
set tweaks {swapped_pins keepout_wire longer_skew}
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

# End on the count, and fail where nothing was judged
proc finish {} {
    global passed failed
    if {$passed + $failed == 0} {
        report 0 items "nothing was checked"
    }
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# Run one item, so that an item that can't run fails alone
proc item {name body} {
    puts "revb check: $name"
    if {[catch {uplevel 1 $body} message]} {
        report 0 $name "could not run: $message"
    }
}

foreach name $items {
    if {$name ni $all_items} {
        report 0 items "unknown item '$name'"
    }
}
if {$tweak ne "" && $tweak ni $tweaks} {
    report 0 tweak "unknown tweak '$tweak'"
    finish
}

# Read a layout into a database of its own
proc read_layout {def_file} {
    global platform_dir vt_tags macro_master
    if {$def_file eq "" || ![file exists $def_file]} {
        error "layout '$def_file' is missing"
    }
    puts "revb check: reading $def_file"
    set db [odb::dbDatabase_create]
    odb::read_lef $db $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        odb::read_lef $db $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    odb::read_lef $db $platform_dir/lef/$macro_master.lef
    odb::read_def [$db getTech] $def_file
    return [[$db getChip] getBlock]
}

# Read each layout once, when an item first needs it
proc layout {revision} {
    global layouts
    if {![info exists layouts($revision)]} {
        set layouts($revision) [read_layout [setting [string toupper $revision]_DEF]]
    }
    return $layouts($revision)
}

proc um {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc keepout_box {block} {
    global keepout_size
    set die [$block getDieArea]
    set size [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
    list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]
}

proc overlaps {box x0 y0 x1 y1} {
    lassign $box left bottom right top
    expr {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom}
}

# Output pins
# Every output stands on the north edge, on the vertical pin layer, east of
# the kernel SRAMs of that edge and of their planned line, and west of the
# keep-out, in the order of the committed file.
proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

if {"pins" in $items} {
    item pins {
        set order {}
        set order_file [setting REVB_ORDER flow/revb_pin_order.txt]
        set handle [open $order_file]
        foreach line [split [read $handle] \n] {
            set line [string trim $line]
            if {$line ne "" && ![string match #* $line]} {
                lappend order $line
            }
        }
        close $handle
        set block [layout revb]
        set die [$block getDieArea]
        set core [$block getCoreArea]
        set units [$block getDbUnitsPerMicron]
        set west [expr {[$core xMin] + round([um $block [$core dx]] / $plan_core_width * $kernel_last_edge * $units)}]
        foreach inst [$block getInsts] {
            if {[$inst isBlock] && [string match $kernel_pattern [$inst getName]] \
                && [[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2} {
                set west [expr {max($west, [[$inst getBBox] xMax])}]
            }
        }
        set keepout [keepout_box $block]
        set east [lindex $keepout 0]
        set outputs {}
        foreach bterm [$block getBTerms] {
            if {[string match out_* [$bterm getName]]} {
                lappend outputs [$bterm getName]
            }
        }
        set outputs [lsort $outputs]
        set wrong {}
        set centres [dict create]
        foreach name $outputs {
            set boxes [pin_boxes [$block findBTerm $name]]
            if {[llength $boxes] != 1} {
                lappend wrong "$name has [llength $boxes] shapes"
                continue
            }
            lassign [lindex $boxes 0] layer x0 y0 x1 y1
            if {$layer ne $pin_layer_vertical || $y1 != [$die yMax] || $x0 < $west || $x1 > $east \
                || [overlaps $keepout $x0 $y0 $x1 $y1]} {
                lappend wrong [format "%s on %s at %.3f %.3f um" $name $layer [um $block $x0] [um $block $y0]]
            }
            dict set centres $name [expr {($x0 + $x1) / 2}]
        }
        report [expr {[llength $outputs] == $output_count && [llength $wrong] == 0}] "pin edge" \
            [format "%d of %d output pins on the north edge on %s between %.3f and %.3f um, %d wrong %s" \
                [expr {[llength $outputs] - [llength $wrong]}] $output_count $pin_layer_vertical \
                [um $block $west] [um $block $east] [llength $wrong] [lrange $wrong 0 2]]

        # Swap the first two pins on request
        if {$::tweak eq "swapped_pins"} {
            set first [dict get $centres [lindex $order 0]]
            dict set centres [lindex $order 0] [dict get $centres [lindex $order 1]]
            dict set centres [lindex $order 1] $first
            puts "tweak: swapped [lindex $order 0] and [lindex $order 1]"
        }
        set listed [expr {[lsort $order] eq $outputs}]
        set placed [lmap entry [lsort -integer -index 1 [lmap name [dict keys $centres] {list $name [dict get $centres $name]}]] {
            lindex $entry 0
        }]
        set first_wrong -1
        foreach a $placed b $order {
            incr first_wrong
            if {$a ne $b} {
                break
            }
        }
        set in_order [expr {$placed eq $order}]
        report [expr {$listed && $in_order}] "pin order" \
            [format "%d ports in %s, every output listed once: %s, %s" [llength $order] [file tail $order_file] \
                [expr {$listed ? "yes" : "no"}] \
                [expr {$in_order ? "west to east in that order" : "first out of order at position $first_wrong"}]]
    }
}

# Keep-out
# No cell, and no signal wire or via on M1 to M7, may reach into it. The
# wires are read from the NETS section of the DEF, where a path runs through
# its points.
proc keepout_wires {def_file keepout layers spoil} {
    lassign $keepout left bottom right top
    set found {}
    set segments 0
    set handle [open $def_file]
    set in_nets 0
    set net ""
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS } $line]} {
                set in_nets 1
            }
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set net $name
            if {$spoil} {
                lassign $keepout x0 y0 x1 y1
                set x [expr {($x0 + $x1) / 2}]
                append line "\n      + ROUTED M3 ( $x [expr {$y0 + 500}] ) ( * [expr {$y0 + 1500}] )"
                puts "tweak: a wire of $net on M3 through the keep-out"
                set spoil 0
            }
        }
        foreach statement [split $line \n] {
            if {![regexp {(?:ROUTED|FIXED|COVER|NEW)\s+(M\d)\s+(.*)$} $statement -> layer rest]} {
                continue
            }
            set x ""
            set y ""
            set points {}
            foreach {- px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest] {
                if {$px ne "*"} {
                    set x $px
                }
                if {$py ne "*"} {
                    set y $py
                }
                lappend points [list $x $y]
            }
            set boxes {}
            if {[llength $points] == 1} {
                lassign [lindex $points 0] x y
                lappend boxes [list $x $y $x $y]
            }
            foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
                lappend boxes [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
                    [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}]]
            }
            incr segments [llength $boxes]
            if {$layer ni $layers} {
                continue
            }
            # Count a centre line on the edge as inside, since half its wire is
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $right && $x1 >= $left && $y0 <= $top && $y1 >= $bottom} {
                    lappend found $net
                    break
                }
            }
        }
    }
    close $handle
    if {$segments == 0} {
        error "no routed segment found in the NETS section of $def_file"
    }
    puts "revb check: $segments wire segments read"
    lsort -unique $found
}

if {"keepout" in $items} {
    item keepout {
        set block [layout revb]
        set keepout [keepout_box $block]
        set intruders {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend intruders [$inst getName]
            }
        }
        report [expr {[llength $intruders] == 0}] "keep-out cells" \
            [format "%d instances inside %.3f %.3f to the north-east corner %s" [llength $intruders] \
                [um $block [lindex $keepout 0]] [um $block [lindex $keepout 1]] [lrange $intruders 0 2]]

        set covered {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            lassign $keepout left bottom right top
            if {[$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
                lappend covered [[$box getTechLayer] getName]
            }
        }
        set covered [lsort -unique $covered]
        set missing {}
        foreach layer $keepout_layers {
            if {$layer ni $covered} {
                lappend missing $layer
            }
        }
        report [expr {[llength $missing] == 0}] "keep-out routing blockages" \
            "blocked on $covered, missing [expr {[llength $missing] ? $missing : "none"}]"

        set wires [keepout_wires [setting REVB_DEF] $keepout $keepout_layers [expr {$::tweak eq "keepout_wire"}]]
        report [expr {[llength $wires] == 0}] "keep-out wires" \
            "[llength $wires] signal nets wired on M1 to M7 inside the keep-out [lrange $wires 0 2]"
    }
}

# Clock tree figures
# The clock tree check's insertion and skew at each corner must equal rev
# A's within the tolerance, and stay within the specification's limits.
proc clock_figures {log_file} {
    if {$log_file eq "" || ![file exists $log_file]} {
        error "clock tree check log '$log_file' is missing"
    }
    set figures [dict create]
    set handle [open $log_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(PASS|FAIL) (insertion|skew) (\S+): ([0-9.]+) ps} $line -> - kind corner value]} {
            dict set figures "$kind $corner" $value
        }
    }
    close $handle
    return $figures
}

if {"clock" in $items} {
    item clock {
        set before [clock_figures [setting REVA_CLOCK_LOG]]
        set after [clock_figures [setting REVB_CLOCK_LOG]]
        if {$::tweak eq "longer_skew" && [dict exists $after "skew slow"]} {
            dict set after "skew slow" [expr {[dict get $after "skew slow"] + 5.0}]
            puts "tweak: rev B slow skew made 5 ps longer"
        }
        foreach key {{insertion slow} {insertion fast} {skew slow} {skew fast}} {
            if {![dict exists $before $key] || ![dict exists $after $key]} {
                report 0 "clock $key" "no figure in one of the logs"
                continue
            }
            set old [dict get $before $key]
            set new [dict get $after $key]
            set limit [expr {[lindex $key 0] eq "insertion" ? $insertion_limit_ps : $skew_limit_ps}]
            report [expr {abs($new - $old) <= $clock_tolerance_ps && $new <= $limit}] "clock $key" \
                [format "%.1f ps in rev A, %.1f ps in rev B, tolerance %.1f ps, limit %.1f ps" \
                    $old $new $clock_tolerance_ps $limit]
        }
    }
}

finish
