# Seille-EQ layout picture

source [file join [file dirname [info script]] settings.tcl]

set def_file $::env(PICTURE_DEF)
set image_file [file normalize $::env(PICTURE_PNG)]

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $def_file

# Show cells, macros, blockages and pins
# The routed picture adds the signal wiring on M2 to M7, and the power
# picture the straps from M5 up. The placement picture leaves the layers
# out, so that the density of the cells shows.
proc draw {image_file} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(PICTURE_ROUTED)]} {
        foreach layer {M2 M3 M4 M5 M6 M7} {
            gui::set_display_controls "Layers/$layer" visible true
        }
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
        gui::set_display_controls "Shape Types/Routing/*" visible true
    }
    if {[info exists ::env(PICTURE_POWER)]} {
        foreach layer {M5 M6 M7 M8 M9} {
            gui::set_display_controls "Layers/$layer" visible true
        }
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Shape Types/*" visible true
    }
    set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
    save_image -width $width $image_file
}
gui::show [list draw $image_file] false
puts "picture: $image_file"
