# Seille-EQ hand-off views

source [file join [file dirname [info script]] backend.tcl]

set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEW_DIR)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
file mkdir $views_dir

# Read one corner's views
# Each corner has a session of its own: with several corners loaded, the
# fast view would get the slow clock-to-output.
set lib_dir $platform_dir/lib/NLDM
foreach tag $vt_tags {
    set flavour [string map {SL SLVT L LVT R RVT} $tag]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/$macro_master.lib
read_db $::env(VIEW_DB)
source $platform_dir/setRC.tcl

# Extract the routed wires
# The kit has one set of extraction rules, so the SPEF of every corner
# carries the same wires. A mode's session reads the SPEF of its corner.
set spef_file $views_dir/seille_eq_$corner.spef
if {$mode eq ""} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef_file
}
read_spef $spef_file

# Read the constraints as after the tree
# The wires are read first, so that the port budgets count from the clock
# arrivals of the routed tree. The timing views leave the port drivers out,
# because the top level times its own drivers.
set ::clock_tree_built 1
set ::views_for_top [expr {$mode eq ""}]
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

if {$mode ne ""} {
    # Write the constraints of the mode as they were read
    write_sdc $views_dir/seille_eq_$mode.sdc
    puts "views: mode $mode written to $views_dir"
} else {
    # Write the timing view of this corner
    write_timing_model -library_name seille_eq_$corner $views_dir/seille_eq_$corner.lib

    # Write the corner-free views once, with the slow corner
    # Taps and fillers stay out of the netlist, as in the layout stages.
    if {$corner eq "SS"} {
        write_abstract_lef $views_dir/seille_eq.lef
        write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $views_dir/seille_eq.v
    }
    puts "views: corner $corner written to $views_dir"
}
