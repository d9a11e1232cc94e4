# ---------------------------------------------------------------------------
# clock.tcl
# rx_port clock tree
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and M6, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ---- memory clock pins ----------------------------------------------------
set memory_pins [detach_memory_clocks]

# ---- tree -----------------------------------------------------------------
build_clock_tree

# ---- memory clock pins, joined again --------------------------------------
attach_memory_clocks $memory_pins
