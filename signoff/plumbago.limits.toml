# plumbago: top level, always-on domain and integration of the solver partition
kind = "block"
kit  = "ihp-sg13g2"

# Planned own cells of this level are about 2,000; the bar is twice that.
cells = 4000

[limits]
# 2% per rail at 1.25 times the peak workload's power is 1.6% at the workload's
# power. This level's share; the solver partition holds the other 1.0%.
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"

[timing]

# Clocks by mode, 135 MHz grade
[[timing.clock]]
name           = "clk"
modes          = ["func", "standby"]
period_ns      = 7.407
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func", "standby"]
period_ns      = 14.814
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

# Port budgets, as fractions of each port's clock period
[[timing.port]]
name       = "edge_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = "sample_*"
modes      = ["func", "standby"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "s_axi_*"
modes      = ["func", "standby"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Throughput: longest time between state writes of back-to-back sub-intervals,
# at three lanes. Three of them fit a 1.6 us step of 216 cycles at 135 MHz.
[[goal]]
figure = "bench_sub_interval_cycles"
max    = 72

# Outline at RTL freeze: 2,799.8 x 1,742.6 um, the die that 52% flat
# utilization gives at three lanes
[[goal]]
figure = "die_area_um2"
max    = 4879000
