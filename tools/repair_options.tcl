# Repair settings of the rev D ECO
# The router's repair stops where a step gains less slack than it costs in
# area at its own exchange rate, which left the new adders short of the
# ECO's setup margin. The open tools have no such setting, so the ECO takes
# it from here.
set_opt_config -area_per_period 20
