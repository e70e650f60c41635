# Seille-EQ SRAM clock report

source [file join [file dirname [info script]] .. flow backend.tcl]

proc stop {message} {
    puts "sram clocks: FAIL $message"
    exit 1
}

# Read the routed layout and its parasitics
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set check_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/seille_eq_func.sdc"}]
puts "sram clocks: $def_file with $spef_file and $check_sdc"
foreach file [list $def_file $spef_file $check_sdc] {
    if {$file eq "" || ![file readable $file]} {
        stop "input '$file' is missing"
    }
}
read_layout_views
read_corner_views
read_def $def_file
set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# Find the late arrival of core_clk's rising edge at a pin, per corner
proc arrivals {pin} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} {
            set time [expr {[$path arrival] * 1e12}]
            if {![dict exists $times $corner] || $time > [dict get $times $corner]} {
                dict set times $corner $time
            }
        }
    }
    $paths finish
    return $times
}

# Find the worst slack of the paths through some pins
# The slack property is in the constraints' unit, ps.
proc worst_slack {kind delay corner pins} {
    set paths [find_timing_paths -$kind $pins -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Collect the flops' arrivals for the spread beside the SRAMs
# Clock gates and the SRAMs themselves are left out.
sta::worst_slack_cmd max
set flop_times {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq $macro_master} {
        continue
    }
    dict for {corner time} [arrivals $pin] {
        dict lappend flop_times $corner $time
    }
}
if {[dict size $flop_times] == 0} {
    stop "no flop has an arrival of core_clk"
}
dict for {corner times} $flop_times {
    set sorted [lsort -real $times]
    puts [format "sram clocks: flops at the %s corner, %d clock pins from %.1f to %.1f ps" $corner [llength $sorted] \
        [lindex $sorted 0] [lindex $sorted end]]
}

# Report each SRAM
# Setup is read at the slow corner into the SRAM's inputs and out of its
# read data, hold at the fast corner into its inputs.
set srams 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
    incr srams
    set cell [get_cells [$inst getName]]
    lassign [$inst getLocation] x y
    set clocks {}
    foreach pin_name $sram_clock_pins {
        set pin [get_pins -quiet -of_objects $cell -filter "name == $pin_name"]
        if {[llength $pin] != 1} {
            stop "[$inst getName] has no pin $pin_name"
        }
        set times [arrivals $pin]
        foreach corner {slow fast} {
            if {![dict exists $times $corner]} {
                stop "[$inst getName]/$pin_name has no arrival at the $corner corner"
            }
            lappend clocks [format "%s %s %.1f" $pin_name $corner [dict get $times $corner]]
        }
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set inputs [lmap pin $inputs {expr {[get_property $pin name] in $sram_clock_pins ? [continue] : $pin}}]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    puts [format "sram clocks: %s at (%.1f, %.1f) um, arrivals %s ps, setup into %s ps, setup out of %s ps, hold into %s ps" \
        [$inst getName] [microns $x] [microns $y] [join $clocks ", "] \
        [worst_slack to max slow $inputs] [worst_slack through max slow $outputs] [worst_slack to min fast $inputs]]
}
if {$srams == 0} {
    stop "no SRAM found"
}
puts "sram clocks: $srams SRAMs reported"
