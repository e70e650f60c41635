include = "signoff/seille_eq_reve.limits.toml"
design = "design_reve.json"

# Rev E, the production respin, built by make GRADE=reve from rev A's RTL
# with rev C1's, rev D's and the low-power derivative's patches and its own
# ID patch, in a new layout of rev B's footprint with spare cells
# A run on a copy of the layout: signoff run ... -D layout=build/snapshot
[vars]
synth = "build/synth_reve"
layout = "build/layout_reve"

[files]
synth = "$synth/seille_eq.v"
def = "$layout/7_eco.def"
gds = "$layout/seille_eq.gds"

# Modes
[[mode]]
name = "func_e"
sdc = ["constraints/seille_eq_func_b.sdc"]

[[mode]]
name = "shift_e"
sdc = ["constraints/seille_eq_shift_b.sdc"]

# Kernel and history SRAMs
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
# The collision monitor binds itself to every instance of the model. It
# stands here, since the sign-off command takes no bind in the bench.
model = ["tb/fakeregfile_64x64.v", "tb/seille_eq_sram_monitor.sv"]

# Scan ports in functional mode, timed like the other ports of their clock
[[timing.port]]
name = "scan_in"
modes = ["func_e"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out"
modes = ["func_e"]
output_ns = [0.0, 0.4]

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
modes = ["func_e"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift_e"]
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
