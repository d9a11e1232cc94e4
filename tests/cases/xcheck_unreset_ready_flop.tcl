# ---------------------------------------------------------------------------
# xcheck_unreset_ready_flop.tcl
# Bad netlist: fabric ready flop without its reset
# ---------------------------------------------------------------------------

# The flop is fed from its own inverted output instead of its reset logic,
# so it toggles and never leaves X.
set expected_failure fab_ready
set edits {
    {ozieri_tl fab_ready$_SDFF_PN0_ D @QN}
}
