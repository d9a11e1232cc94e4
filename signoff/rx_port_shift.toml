# ---------------------------------------------------------------------------
# rx_port_shift.toml
# Sign-off of the receive port partition, scan shift workload
# ---------------------------------------------------------------------------

include = ["signoff/rx_port.limits.toml", "signoff/rx_port.base.toml"]
name    = "rx_port_shift"

# Scan shift with half the flops toggling, every memory at its shift power.
[power]
mode     = "shift"
# The shift-only run, from its first frame, so that every partition clock
# edge in the window is a shift pulse at the mode's 8 ns. Reset and
# configuration run the core clock at 8 ns too (+prologue_ns), so that the
# partitions' clock never runs faster than the shift mode's period.
workload = "+test=shift_load +prologue_ns=8"
from_ns  = "shift_from_ns"
macro_mw.fakeregfile_128x64 = 0.3
macro_mw.fakeram7_64x256    = 0.3
