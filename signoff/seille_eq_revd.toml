include = "signoff/seille_eq.limits.toml"
design = "design_revd.json"

# The equivalence of the routed netlist with the resynthesized RTL leaves
# 695 registers of the nonlinear units undecided at the default time-outs,
# since synthesis of the patched RTL restructured units that the ECO keeps
# from rev C1; eight times the time-outs leaves 13, and 32 times the same 13.
patience = 8

# Rev C1's routed layout, the rev D layout made from it, and the synthesis
# of the RTL with both patches, from one build:
# signoff run ... -D revc1=build/r12/layout_revc1 -D layout=build/r12/layout_revd -D synth=build/r12/synth_revd
[vars]
synth = "build/synth_revd"
revc1 = "build/layout_revc1"
layout = "build/layout_revd"

[files]
synth = "$synth/seille_eq.v"
def = "$layout/11_revd.def"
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

# Frozen rev C1 layout
[frozen]
start = "$revc1/10_revc1.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_datapath.u_link_quality.*"]
reason = "the ECO adds the 100 flip-flops of the link-quality unit as sinks of ungated core_clk leaves, near the median arrival, at most ten to a leaf; no clock cell is added, removed, resized or moved"

# Functional ECO within rev B's budget
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_resized + cells_moved"
max = 1500

[[goal]]
figure = "cells_removed"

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
