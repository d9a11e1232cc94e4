# ---------------------------------------------------------------------------
# ozieri_tl.toml
# Sign-off of the top level, fabric workload
# ---------------------------------------------------------------------------

include = ["signoff/ozieri_tl.limits.toml", "signoff/ozieri_tl.base.toml"]

# The fabric workload: four ports, both channels saturated, mixed classes.
# Each memory is taken as accessed every cycle.
[power]
mode     = "func"
workload = "test=workload"
macro_mw.fakeram_256x64     = 1.8
