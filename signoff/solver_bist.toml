# ===========================================================================
# solver_bist.toml : solver power and IR drop during memory BIST
# ===========================================================================

include = ["signoff/solver.toml"]
name    = "solver-bist"

[power]
workload = "test=bist"
