# Print one setting of a grade, for make
# Usage: FLOW_GRADE=NAME tclsh flow/grade_setting.tcl VARIABLE...

if {![info exists ::env(FLOW_GRADE)] || $::env(FLOW_GRADE) eq ""} {
    puts stderr "grade setting: FLOW_GRADE is not set"
    exit 1
}
source [file join [file dirname [info script]] settings.tcl]
foreach name $argv {
    if {![info exists $name]} {
        puts stderr "grade setting: grade $::env(FLOW_GRADE) has no $name"
        exit 1
    }
    puts [set $name]
}
