# Seille-EQ layout procedures

source [file join [file dirname [info script]] settings.tcl]

set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set netlist_file [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/synth/seille_eq.v"}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/seille_eq_flow.sdc"}]
file mkdir $layout_dir

proc read_layout_views {} {
    global platform_dir vt_tags macro_master
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$macro_master.lef
}

# Read the slow corner, which every layout step times against
proc read_timing_views {} {
    global platform_dir vt_tags macro_master
    set lib_dir $platform_dir/lib/NLDM
    foreach tag $vt_tags {
        set flavour [string map {SL SLVT L LVT R RVT} $tag]
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/$macro_master.lib
}

# Read the constraints and wire values
# The platform gives M8 and M9 no resistance, which stops a drop analysis,
# so they get one here.
proc read_constraints {} {
    global platform_dir sdc_file
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {name} {
    global layout_dir
    read_timing_views
    read_db $layout_dir/$name.odb
    read_constraints
}

# Save a stage
# The netlist leaves the tap cells out, since they have no function and no
# simulation model.
proc save_stage {name} {
    global layout_dir tap_master
    write_db $layout_dir/$name.odb
    write_def $layout_dir/$name.def
    write_verilog -remove_cells [list $tap_master] $layout_dir/$name.v
    puts "saved $layout_dir/$name.odb, $name.def and $name.v"
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Offset of a pair of power straps centred on a length
# A pattern that starts at the core edge can end far from the other edge,
# where the rails are then fed from one side. Centred, every edge has a strap
# pair within a pitch. A pair that would graze the edge, and the macros
# flush with it, moves in by half a pitch. The offset is the first strap's
# centre, from the core edge, in um.
proc centred {length width spacing pitch} {
    set pair [expr {2 * $width + $spacing}]
    set offset [expr {fmod([microns $length] - $pair, $pitch) / 2}]
    if {$offset < 1.0} {
        set offset [expr {$offset + $pitch / 2}]
    }
    format %.3f [expr {round(1000.0 * $offset) / 1000.0}]
}

# Read a pin order file, which lists each port once, west to east
proc read_pin_order {file_name} {
    set order {}
    set handle [open $file_name]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        lappend order $line
    }
    close $handle
    return $order
}

# Name the scan twin of a flop master, or return nothing where there is none
proc scan_twin {master_name} {
    if {[regexp {^DFFHQN(x[123])_(ASAP7_75t_(L|R|SL))$} $master_name -> drive suffix]} {
        return SDFH${drive}_$suffix
    }
    return ""
}

proc is_flop {master} {
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}
}
