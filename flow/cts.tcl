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
# after the tree instead, they came up to 95 ps after the latest flop.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name $sram_clock_pins {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "core_clk"} {
            error "cts: [$inst getName]/$pin_name is not on core_clk"
        }
        lappend sram_pins $iterm
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins on core_clk"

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

# Check that every SRAM hangs on tree buffers alone
foreach iterm $sram_pins {
    set net [$iterm getNet]
    while {[$net getName] ne "core_clk"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is clocked through [$net getName], not by tree buffers alone"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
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
