# ===========================================================================
# solver-eco-bist.toml : release 1.3 solver power during memory BIST
# ===========================================================================

include = ["signoff/solver-eco.toml"]
name    = "solver-eco-bist"

[power]
workload = "test=bist"
