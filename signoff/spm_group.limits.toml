# spm_group: the bank-group partition, one design placed four times.
# The specification's limits; the configuration that follows the implementation is signoff/spm_group.toml.
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the estimate of 15,000 cells, since synthesis settings alone move the count by half.
cells = 30000

[limits]
# 2% per rail at 1.25 times the heavier workload's power is 1.6% at the measured power; half of it is the partition's.
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The partition's clock port carries one clock per mode.
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "test_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Outline at RTL freeze: 52% utilization gives 1,030.56 x 1,013.04 um.
[[goal]]
figure = "die_area_um2"
max = 1050000
