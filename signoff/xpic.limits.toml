# Jalandhar-XPIC sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 30,500 placed cells
cells = 61000

# 2% per rail at 1.25 times the workload power, so 1.6% at the workload power
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 7.353
uncertainty_ns = [0.05, 0.221]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tap_tck"
modes = ["func", "capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Sample streams
[[timing.port]]
name = "in_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "out_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Control bus
[[timing.port]]
name = "ahb_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# HRESETn, which the fabric releases on fabric_clk: the bus budget, so that its release is timed at the bus slave's registers
[[timing.port]]
name = "fabric_rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# TAP at 40% of the TCK period in every mode
[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan and every other port in shift at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Clocks and resets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput, latency and the full set of 14 macros
[[goal]]
figure = "bench_block_cycles"
max = 1024

[[goal]]
figure = "bench_latency_cycles"
max = 4096

[[goal]]
figure = "macro_area_um2"
min = 1284000

# Outline at the specification's 54% utilization: 951,506 um2 of routed cells and 1,284,555 um2 of
# macros fill 54% of the rows of a 1.4:1 core, with the rows under the power bars and the pin margin
[[goal]]
figure = "die_area_um2"
max = 4410000
