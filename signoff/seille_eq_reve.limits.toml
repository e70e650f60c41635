# Seille-EQ rev E sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 104000                      # ceiling: twice the planned 52,000 cells before scan

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }   # each SRAM at full load
from_ns = "workload_start_ns"            # line-rate streaming only, so that a saving
to_ns = "workload_end_ns"                # made while the datapath idles does not count

[timing]
max_delay_ns = 1.0                  # crossings and asynchronous inputs, one core period

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func*"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func*"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Sample inputs, west edge (rev B budget)
[[timing.port]]
name = "in_*"
modes = ["func*"]
input_ns = [0.0, 0.55]

# Equalized outputs, north edge (rev B budget)
[[timing.port]]
name = "out_*"
modes = ["func*"]
output_ns = [0.0, 0.5]

# AHB-Lite, south edge
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func*"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp"]
modes = ["func*"]
output_ns = [0.0, 1.0]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of the top level
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one symbol per stream every four core cycles, sustained
[[goal]]
figure = "bench_cycles_per_symbol"
max = 4.0

# Outline: the rev B footprint, so that rev E drops into the same place in
# the modem floorplan
[[goal]]
figure = "die_area_um2"
max = 23300.0

# Workload power at TT while streaming at line rate: the low-power
# derivative's goal, 16% below rev B's 127.41 mW over the same window
[[goal]]
figure = "power_mw"
max = 106.6
