# Seille-EQ hand-off views

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views_dir $::env(VIEW_DIR)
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
read_db $layout_dir/$stage.odb

# Read the constraints as after the tree, without the port drivers
set ::clock_tree_built 1
set ::views_for_top 1
read_sdc [file join [file dirname [info script]] .. constraints seille_eq_func.sdc]
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/seille_eq_$corner.spef
read_spef $views_dir/seille_eq_$corner.spef
report_worst_slack -max
report_worst_slack -min

# Write the timing view of this corner
write_timing_model -library_name seille_eq_$corner $views_dir/seille_eq_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef $views_dir/seille_eq.lef
    write_verilog -remove_cells [list $tap_master] $views_dir/seille_eq.v
    write_sdc $views_dir/seille_eq.sdc
}
puts "views: $corner written to $views_dir"
