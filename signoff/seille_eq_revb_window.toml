include = "signoff/seille_eq_revb.toml"

# Rev B measured over the streaming window of the low-power derivative's
# limits, for the comparison that its specification asks for. Rev B's own
# configuration, its limits and its records stay as they are: this file only
# adds the window, and no release run records its figures.
# signoff run signoff/seille_eq_revb_window.toml --only power ... -D layout=LAYOUT
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
