# ---------------------------------------------------------------------------
# rx_port.toml
# Sign-off of the receive port partition, fabric workload
# ---------------------------------------------------------------------------

include = ["signoff/rx_port.limits.toml", "signoff/rx_port.base.toml"]

# The fabric workload: four ports, both channels saturated, mixed classes.
# Each memory is taken as accessed every cycle.
[power]
mode     = "func"
workload = "test=workload"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x256    = 2.5
