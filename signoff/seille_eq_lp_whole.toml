include = "signoff/seille_eq.limits.toml"
design = "design_lp.json"

# The low-power derivative's power over the whole workload run, for the
# comparison with rev B's figure of its own sign-off. The derivative's own
# limits hold its power over the streaming window only, so this file takes
# rev A's limits, which set no window, and is run with --only power.
[vars]
synth = "build/synth_lp"
layout = "build/layout_lp"

[files]
synth = "$synth/seille_eq.v"
def = "$layout/7_eco.def"
gds = "$layout/seille_eq.gds"

# Modes
[[mode]]
name = "func_lp"
sdc = ["constraints/seille_eq_func_b.sdc"]

[[mode]]
name = "shift_lp"
sdc = ["constraints/seille_eq_shift_b.sdc"]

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
