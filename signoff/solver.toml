# ===========================================================================
# solver.toml : sign-off configuration of the solver partition
# ===========================================================================

include = "signoff/solver.limits.toml"
design  = "designs/solver.json"

[files]
synth = "build/solver/synth/solver.v"
def   = "build/solver/final/solver.def"
gds   = "build/solver/final/solver.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/solver_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/solver_shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and chained by location after placement; the RTL ties scan_out low"

# Reset
[[crossing]]
scheme = "other"
from   = ["rst_n"]
reason = "asserted asynchronously and released on a clk edge by plumbago's core reset synchronizer and power controller, so every register here may read it directly"

# Port budgets of the partition
# The edge and scan ports cross plumbago through a clamp alone, so the chip's
# 45% and 5% for the port buffer, clamp and wire are spent outside. The host
# and sample ports meet plumbago's registers and keep 30% on each side.
[[timing.port]]
name       = "edge_*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "sg13g2_buf_4"
load_ff    = 10

[[timing.port]]
name       = "*"
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "sg13g2_buf_4"
load_ff    = 10
