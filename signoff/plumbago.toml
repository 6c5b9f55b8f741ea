# ===========================================================================
# plumbago.toml : sign-off configuration of the top level
# ===========================================================================

include = "signoff/plumbago.limits.toml"
design  = "$tree/design.json"

# clk and axi_clk come from one source outside, axi_clk divided by two in phase
related_clocks = [["clk", "axi_clk"]]

[vars]
solver_views = "build/solver/final"
# A patched copy of the tree for the wrong variants (make halt-variants)
tree         = "."

[files]
synth = "build/plumbago/synth/plumbago.v"
def   = "build/plumbago/final/plumbago.def"
gds   = "build/plumbago/final/plumbago.gds"

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_activity.sv", "tb/sram_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_activity.sv", "tb/sram_models.sv"]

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
reason = "flops are swapped for scan flops after the floorplan and chain 0 is stitched by location after global placement, with a lockup latch; the RTL ties chain 0 low"

# Lockup latch of chain 0
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "chain 0 passes from the clk flops to the axi_clk flops through a latch open while clk is low, which holds the last clk bit past the next rising edge; its reset is tied high and it reaches only a scan input"

# Byte offset of the AXI addresses
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a whole 32-bit word, since a write without all four strobes is refused (interface, section 3.1), so the slave takes the word address from bits 15:2 alone"

# Asynchronous inputs. The shift mode needs no entry: the crossings check
# does not search a mode that only shifts the chains.
[[crossing]]
scheme = "synchroniser"
from   = ["rail_good"]
modes  = ["func", "standby"]
reason = "the load switch's power-good pin, sampled by u_rail_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func", "standby"]
reason = "asserted asynchronously and released by the reset synchronizers: rst_n by u_rst_core on clk, axi_rst_n by u_rst_axi on axi_clk. The AXI slave reads the core reset from u_rst_core's output, and registers read across the host link clear synchronously from registers that sample the synchronizers' outputs, on paths timed between the two clocks"


# Port budgets beyond the specification's
# Shift-mode port budgets, written by scripts/port_budgets.py
# from constraints/plumbago_shift.sdc (make port-budgets). Change the shares there.
[[timing.port]]
name       = "edge_*"
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = "fault_irq"
modes      = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name       = "rail_req"
modes      = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name       = "s_axi_*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "sample_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]

# End of the shift-mode port budgets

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
modes      = ["func", "standby"]
output_pct = [0, 40]

[[timing.port]]
name       = "rail_req"
modes      = ["func", "standby"]
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Power: feed points
# Each rail is fed at its five north and five south TopMetal2 taps. The
# pins that the grid leaves at both die edges of every strap are no feed.
# scripts/ir_sum.py --write-sources computes them from the DEF.
[power]
sources.VDD = [
    ["TopMetal2", 279.985, 21.340], ["TopMetal2", 279.985, 1701.340], ["TopMetal2", 839.950, 21.340],
    ["TopMetal2", 839.950, 1701.340], ["TopMetal2", 1399.920, 21.340], ["TopMetal2", 1399.920, 1701.340],
    ["TopMetal2", 1959.890, 21.340], ["TopMetal2", 1959.890, 1701.340], ["TopMetal2", 2519.855, 21.340],
    ["TopMetal2", 2519.855, 1701.340],
]
sources.VDD_SW = [
    ["TopMetal2", 279.985, 161.340], ["TopMetal2", 279.985, 1661.340], ["TopMetal2", 839.950, 161.340],
    ["TopMetal2", 839.950, 1661.340], ["TopMetal2", 1399.920, 161.340], ["TopMetal2", 1399.920, 1661.340],
    ["TopMetal2", 1959.890, 161.340], ["TopMetal2", 1959.890, 1661.340], ["TopMetal2", 2519.855, 161.340],
    ["TopMetal2", 2519.855, 1661.340],
]
sources.VSS = [
    ["TopMetal2", 279.985, 61.340], ["TopMetal2", 279.985, 1681.340], ["TopMetal2", 839.950, 61.340],
    ["TopMetal2", 839.950, 1681.340], ["TopMetal2", 1399.920, 61.340], ["TopMetal2", 1399.920, 1681.340],
    ["TopMetal2", 1959.890, 61.340], ["TopMetal2", 1959.890, 1681.340], ["TopMetal2", 2519.855, 61.340],
    ["TopMetal2", 2519.855, 1681.340],
]
# End of feed points
