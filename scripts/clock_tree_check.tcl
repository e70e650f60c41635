# Seille-EQ clock tree check

source [file join [file dirname [info script]] .. flow backend.tcl]

# Limits of the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0

# Take a tighter limit where one is given
# A negative test gives one that the tree can't meet. A looser one is
# refused, so that the check can never pass on a relaxed target.
foreach {variable name} {CLOCK_CHECK_INSERTION_PS insertion_limit CLOCK_CHECK_SKEW_PS skew_limit} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set value $::env($variable)
        if {![string is double -strict $value] || $value > [set $name]} {
            puts "clock tree check: $variable = $value is not a tighter limit"
            puts "0 passed, 1 failed"
            exit 1
        }
        set $name $value
    }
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

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# Read the routed layout and its parasitics
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set check_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/seille_eq_func.sdc"}]
puts "clock tree check: $def_file with $spef_file"
if {[catch {
    foreach file [list $def_file $spef_file $check_sdc] {
        if {$file eq "" || ![file readable $file]} {
            error "input '$file' is missing"
        }
    }
    read_layout_views
    read_corner_views
    read_def $def_file
    set ::clock_tree_built 1
    read_sdc $check_sdc
    set_propagated_clock [all_clocks]
    read_spef $spef_file
} message]} {
    report 0 inputs $message
    finish
}
report 1 inputs "layout, parasitics and constraints read"

# Collect the sinks of core_clk
# Every flop and both clock pins of every SRAM count. Clock gates pass the
# clock on and are no sinks.
set sinks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
set srams 0
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr srams
    foreach pin_name $sram_clock_pins {
        set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name == $pin_name"]
        if {[llength $pin] == 1} {
            dict set sinks [get_full_name $pin] $pin
            incr sram_count
        }
    }
}
report [expr {[dict size $sinks] > 0 && $srams > 0 && $sram_count == $srams * [llength $sram_clock_pins]}] sinks \
    "[dict size $sinks] clock pins on core_clk, $sram_count of them on $srams SRAMs"

# Find the late arrival of the rising edge at each sink
# The arrivals carry the constraints' derates, so insertion is counted
# against its limit at its longest.
sta::worst_slack_cmd max
set arrivals {}
dict for {name pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} {
            set time [expr {[$path arrival] * 1e12}]
            if {![dict exists $arrivals $corner $name] || $time > [dict get $arrivals $corner $name]} {
                dict set arrivals $corner $name $time
            }
        }
    }
    $paths finish
}

# Judge each corner
foreach corner [dict keys $corner_libraries] {
    if {![dict exists $arrivals $corner]} {
        report 0 "insertion $corner" "no arrival of core_clk at this corner"
        report 0 "skew $corner" "no arrival of core_clk at this corner"
        continue
    }
    set times [dict get $arrivals $corner]
    set missing [expr {[dict size $sinks] - [dict size $times]}]
    set ranked [lsort -real -stride 2 -index 1 $times]
    lassign [lrange $ranked 0 1] early_pin early
    lassign [lrange $ranked end-1 end] late_pin late
    set skew [expr {$late - $early}]
    report [expr {$missing == 0 && $late <= $insertion_limit}] "insertion $corner" \
        [format "%.1f ps at %s, limit %.1f ps, %d sinks without an arrival" $late $late_pin $insertion_limit $missing]
    report [expr {$missing == 0 && $skew <= $skew_limit}] "skew $corner" \
        [format "%.1f ps (%.1f ps at %s to %.1f ps), limit %.1f ps" $skew $early $early_pin $late $skew_limit]
}
finish
