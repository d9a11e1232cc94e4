# ---------------------------------------------------------------------------
# rx_port_shift.toml
# Sign-off of the receive port partition, scan shift workload
# ---------------------------------------------------------------------------

include = ["signoff/rx_port.limits.toml", "signoff/rx_port.base.toml"]
name    = "rx_port_shift"

# Scan shift with half the flops toggling, every memory at its shift power.
[power]
mode     = "shift"
workload = "test=shift"
macro_mw.fakeregfile_128x64 = 0.3
macro_mw.fakeram7_64x256    = 0.3
