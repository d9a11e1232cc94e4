# ---------------------------------------------------------------------------
# ozieri_tl_shift.toml
# Sign-off of the top level, scan shift workload
# ---------------------------------------------------------------------------

include = ["signoff/ozieri_tl.limits.toml", "signoff/ozieri_tl.base.toml"]
name    = "ozieri_tl_shift"

# Scan shift with half the flops toggling, every memory at its shift power.
[power]
mode     = "shift"
workload = "test=shift"
macro_mw.fakeram_256x64     = 0.3
