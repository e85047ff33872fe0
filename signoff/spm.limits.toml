# spm: the top level, with four spm_group partitions.
# The specification's limits; the configuration that follows the implementation is signoff/spm.toml.
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic: twice the estimate of 14,000 cells.
cells = 28000

[limits]
# 2% per rail at 1.25 times the heavier workload's power is 1.6% at the measured power; half of it is the top's.
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks; setup uncertainty is 3% of each period
[[timing.clock]]
name = "core_clk*"
modes = ["func", "shift", "capture", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "apb_clk*"
modes = ["func", "shift", "capture", "bist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "test_clk*"
modes = ["func", "shift", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets
[[timing.port]]
name = "stall"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 4.8]
load_ff = 20

[[timing.port]]
name = "ls*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Throughput with requests spread across the banks: eight accesses per cycle
[[goal]]
figure = "bench_spread_accesses_per_cycle"
min = 8.0

# Outline at RTL freeze: the L's bounding box, 3,640.8 x 2,600.6 um, set by the groups at 52% utilization.
[[goal]]
figure = "die_area_um2"
max = 9520000
