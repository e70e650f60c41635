# Layout stage with its own end checks

# Name the checks that end this stage under --no-guess
if {[info exists ::env(LAYOUT_CHECKS)] && $::env(LAYOUT_CHECKS) ne ""} {
    check_run $::env(LAYOUT_CHECKS)
}

source $::env(LAYOUT_SCRIPT)
