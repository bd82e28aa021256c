# Calw-ME sign-off limits, from the block implementation specification
kind = "block"
kit = "ihp-sg13g2"

# About 31,000 standard cells planned; this is a ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 106 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.433
uncertainty_ns = [0.05, 0.3]

# Fabric clock, 50 MHz, asynchronous to the core
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# Scan shift, 25 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Line streams and previous vector field
[[timing.port]]
name = ["line_*", "vin_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# Vector output
[[timing.port]]
name = "vout_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# AHB-Lite register port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan ports, and every port while shifting
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["clk", "hclk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# Sustained throughput, one vector every 88 core cycles
[[goal]]
figure = "bench_cycles_per_vector"
max = 88

# Outline frozen at RTL freeze: core 4,536.00 by 1,134.00 um at 50% utilization,
# die 4,543.68 by 1,141.56 um
[[goal]]
figure = "die_area_um2"
min = 5186000
max = 5188000

# Power budget of release 2.0 at the workload, 20% under release 1.1's 55.35 mW
[[goal]]
figure = "power_mw"
max = 44.0
