# Seille-EQ synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first because the first library sets the units
set flavours [list LVT {*}$::env(SYNTH_EXTRA_VT)]
foreach flavour $flavours {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz]
}

# Read the port driver's library, which is only there for the constraints
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Read the SRAM macro last
read_liberty $lib_dir/fakeregfile_64x64.lib

# Read the layout views
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L SLVT SL RVT R} $flavour]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Bar cells
# Every flop must map to DFFHQNx*, because the scan swap after the floorplan
# needs its twin SDFHx*. DFFHQx4 and the falling-edge flops have none. Scan
# flops, latches and clock gates come only from the RTL or the scan swap, and
# the smallest cells are barred to ease congestion.
set_dont_use [list *_ASAP7_75t_R DFFHQx4* DFFLQ* SDF* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*]

# Keep registers by name and value for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n hresetn}

# Read the design
# LINEAR_TAPS overrides the package value only for trial synthesis.
if {[info exists ::env(LINEAR_TAPS)] && $::env(LINEAR_TAPS) ne ""} {
    read_rtl -parameter LINEAR_TAPS=$::env(LINEAR_TAPS)
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
report_results
report_checks -path_count 4 > $out/timing.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt

# Count cells
set all_cells 0
set logic_cells 0
set slvt_cells 0
set flops 0
set macros 0
foreach cell [get_cells *] {
    incr all_cells
    set name [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
    if {[string match DFF* $name]} {
        incr flops
    }
    if {[get_property $cell is_macro]} {
        incr macros
    }
    if {![get_property $cell is_buffer] && ![string match TIE* $name]} {
        incr logic_cells
    }
}

# Find the worst path of the layout estimate
set estimate [open $out/estimate.rpt]
set paths [regexp -all -inline {Path from (\S+) to (\S+):[^\n]* slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set slack none
set path_from none
set path_to none
foreach {line from to path_slack} $paths {
    if {$slack eq "none" || $path_slack < $slack} {
        lassign [list $from $to $path_slack] path_from path_to slack
    }
}
set report [open $out/counts.txt w]
puts $report "all_cells $all_cells"
puts $report "logic_cells $logic_cells"
puts $report "flops $flops"
puts $report "macros $macros"
puts $report "slvt_cells $slvt_cells"
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $slvt_cells / $all_cells}]]
puts $report "estimated_slack_ps $slack"
puts $report "estimated_path $path_from $path_to"
close $report
puts "counts: all $all_cells, logic $logic_cells, flops $flops, SLVT $slvt_cells"

# Write the netlist
write_netlist $out/$top.v
