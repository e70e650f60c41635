# Seille-EQ routed-layout repair in scan shift

set eco_mode shift
set eco_input 6_route
set eco_output 7_1_eco_shift
source [file join [file dirname [info script]] eco.tcl]
