# ---------------------------------------------------------------------------
# trim.tcl
# ozieri_tl settings of the trim stage (flow/trim.tcl)
# ---------------------------------------------------------------------------

# As for the partition: faster flavours on the worst paths of endpoints
# under this setup slack at SS (ps), the hold through each swapped cell
# kept above the ECO's margin (ps).
set trim_setup_margin 3
set trim_hold_margin  $eco_hold_margin
