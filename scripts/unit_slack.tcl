# Seille-EQ setup slack by unit
#
# Prints, for each unit class of core_clk endpoints, the worst setup slack
# at the slow corner and the number of endpoints under a threshold, on a
# routed layout with its parasitics. It judges nothing: the run records
# quote it to tell where a layout's critical paths lie.
#
# UNIT_DEF, UNIT_SPEF and UNIT_SDC name the layout, its parasitics and the
# functional constraints; UNIT_THRESHOLD_PS (default 50) the threshold, in
# the time unit of the libraries (ps).

source [file join [file dirname [info script]] .. flow backend.tcl]

foreach variable {UNIT_DEF UNIT_SPEF UNIT_SDC} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "unit slack: $variable does not name a readable file"
        exit 1
    }
}
set threshold [expr {[info exists ::env(UNIT_THRESHOLD_PS)] ? $::env(UNIT_THRESHOLD_PS) : 50.0}]
read_layout_views
read_corner_views
read_def $::env(UNIT_DEF)
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(UNIT_SPEF)

# Unit classes, first match wins
set classes {
    "MAC units"          {u_datapath.g_linear* u_datapath.g_nonlinear*}
    "product generator"  {u_datapath.u_product_generator*}
    "kernel store"       {u_storage.u_kernel_store*}
    "update engine"      {u_storage.u_update*}
    "merge tree"         {u_datapath.u_merge_tree*}
    "other"              {*}
}
set worst [dict create]
set count [dict create]
foreach {name patterns} $classes {
    dict set worst $name ""
    dict set count $name 0
}
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $threshold]
foreach path_end $ends {
    set pin [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    foreach {name patterns} $classes {
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                set hit 1
                break
            }
        }
        if {$hit} {
            dict incr count $name
            if {[dict get $worst $name] eq "" || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
            break
        }
    }
}
puts [format "unit slack: %d endpoints under %.0f ps at SS" [llength $ends] $threshold]
foreach {name patterns} $classes {
    set value [dict get $worst $name]
    puts [format "unit slack: %-18s %5d endpoints, worst %s" $name [dict get $count $name] \
        [expr {$value eq "" ? "none" : [format "%+.1f ps" $value]}]]
}
