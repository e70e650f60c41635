include = "signoff/seille_eq.limits.toml"
design = "design.json"

# Rev A's routed layout and the rev B layout made from it, from one build:
# signoff run ... -D reva=build/r5/layout -D layout=build/r5/layout_revb -D synth=build/r5/synth
[vars]
synth = "build/synth"
reva = "build/layout"
layout = "build/layout_revb"

[files]
synth = "$synth/seille_eq.v"
def = "$layout/8_revb.def"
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

# Frozen rev A layout
[frozen]
start = "$reva/7_eco.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["out_*", "output*"]
reason = "the ECO moves the output pins to the north edge, and with them the output port buffers, which are the only cells that it touches"

# Instances added, resized or moved by the ECO
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_resized + cells_moved"
max = 1500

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
