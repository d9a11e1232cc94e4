# ---------------------------------------------------------------------------
# trim.tcl
# rx_port settings of the trim stage (flow/trim.tcl)
# ---------------------------------------------------------------------------

# Endpoints under this setup slack at SS (ps) after the ECO get faster
# flavours on their worst paths, while the hold slack through each swapped
# cell stays above the hold margin (ps), the ECO's. Sign-off's setup slack
# on run 33 equalled the ECO's extracted figure to 0.01 ps; the margin is
# for the modes that the flow does not time (capture reads the same
# register paths).
set trim_setup_margin 3
set trim_hold_margin  $eco_hold_margin
