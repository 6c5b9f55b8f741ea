# solver: partition on the switched rail
kind = "block"
kit  = "ihp-sg13g2"

# Planned cells of this level are about 30,000; the bar is twice that.
cells = 60000

[limits]
# This level's share of the 1.6% at the workload's power; plumbago holds 0.6%.
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"

[timing]

# Clocks by mode, 135 MHz grade
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.407
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]
