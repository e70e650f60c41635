# Seille-EQ flow target

# Close the sample inputs to the rev B budget of 550 ps now, because the
# rev B ECO may not move or resize the capture flops.
set sample_input_ps 550
source [file join [file dirname [info script]] seille_eq_func.sdc]
