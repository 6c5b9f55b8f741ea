# ===========================================================================
# plumbago.toml : sign-off configuration of the top level
# ===========================================================================

include = "signoff/plumbago.limits.toml"
design  = "design.json"

# clk and axi_clk come from one source outside, axi_clk divided by two in phase
related_clocks = [["clk", "axi_clk"]]

[vars]
solver_views = "build/solver/views"

[files]
synth = "build/plumbago/synth/plumbago.v"
def   = "build/plumbago/final/plumbago.def"
gds   = "build/plumbago/final/plumbago.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "solver"
lef  = "$solver_views/solver.lef"
gds  = "build/solver/final/solver.gds"
lib  = { slow = "$solver_views/solver_slow.lib", typical = "$solver_views/solver_typical.lib", fast = "$solver_views/solver_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/plumbago_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/plumbago_shift.sdc"]

[[mode]]
name = "standby"
sdc  = ["constraints/plumbago_standby.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and chained by location after placement; the RTL ties chain 0 low"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from   = ["rail_good"]
modes  = ["func", "standby"]
reason = "the load switch's power-good pin, sampled by u_rail_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func", "standby"]
reason = "asserted asynchronously and released by the reset synchronizers of each clock"

[[crossing]]
scheme = "other"
from   = ["rail_good", "rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and scan_en selects the scan input of the rail_good synchronizer"


# Port budgets beyond the specification's
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "edge_*"
modes      = ["standby"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = "scan_*"
modes      = ["func", "standby"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = "fault_irq"
output_pct = [0, 40]

[[timing.port]]
name       = "rail_req"
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10
