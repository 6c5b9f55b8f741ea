# ===========================================================================
# solver-eco-bist.toml : solver power of release 1.5 during memory BIST
# ===========================================================================

include = ["signoff/solver-eco.toml"]
name    = "solver-eco-bist"

[power]
workload = "test=bist"
