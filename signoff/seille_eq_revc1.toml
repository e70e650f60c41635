include = "signoff/seille_eq.limits.toml"
design = "design_revc1.json"

# Rev C's routed layout, the rev C1 layout made from it, and the synthesis
# of the patched RTL, from one build:
# signoff run ... -D revc=build/r9/layout_revc -D layout=build/r9/layout_revc1 -D synth=build/r9/synth_revc1
[vars]
synth = "build/synth_revc1"
revc = "build/layout_revc"
layout = "build/layout_revc1"

[files]
synth = "$synth/seille_eq.v"
def = "$layout/10_revc1.def"
gds = "$layout/seille_eq.gds"

# Modes
[[mode]]
name = "func_b"
sdc = ["constraints/seille_eq_func_b.sdc"]

[[mode]]
name = "shift_b"
sdc = ["constraints/seille_eq_shift_b.sdc"]

# Sample inputs, west edge (rev B)
[[timing.port]]
name = "in_*"
modes = ["func_b"]
input_ns = [0.0, 0.55]

# Equalized outputs, north edge (rev B)
[[timing.port]]
name = "out_*"
modes = ["func_b"]
output_ns = [0.0, 0.5]

# Scan ports in functional mode, timed like the other ports of their clock
[[timing.port]]
name = "scan_in"
modes = ["func_b"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out"
modes = ["func_b"]
output_ns = [0.0, 0.4]

# Frozen rev C layout
[frozen]
start = "$revc/9_revc.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
except = ["spare_30_dff0", "spare_29_dff0"]
reason = "the ECO makes spare_30_dff0, beside the merge tree, the register of the clip set term and spare_29_dff0, beside STATUS, the sticky clip bit; both become sinks of ungated core_clk leaves, and no clock cell changes"

# Metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Kernel and history SRAMs
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
# The collision monitor binds itself to every instance of the model. It
# stands here, since the sign-off command takes no bind in the bench.
model = ["tb/fakeregfile_64x64.v", "tb/seille_eq_sram_monitor.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave answers IDLE and BUSY alike and NONSEQ and SEQ alike, so only htrans[1] is read"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func_b"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift_b"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset as a timed input of its domain"

# Bridge handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_bridge_fabric.request_toggle", "u_host.u_bridge_core.response_toggle"]
stages = 3
reason = "request and response toggles, one stage longer than the reset levels so that the reset status arrives first"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_bridge_fabric.u_reset.local_event", "u_host.u_bridge_fabric.u_reset.local_ack", "u_host.u_bridge_core.u_reset.local_event", "u_host.u_bridge_core.u_reset.local_ack"]
stages = 2
reason = "reset-event and acknowledge levels between the bridge halves"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_bridge_fabric.request_write", "u_host.u_bridge_fabric.request_address", "u_host.u_bridge_fabric.request_wdata", "u_host.u_bridge_core.response_rdata"]
reason = "request and response data are held from the toggle until the other half has taken them"
