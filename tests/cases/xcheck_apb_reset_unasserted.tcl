# ---------------------------------------------------------------------------
# xcheck_apb_reset_unasserted.tcl
# Bad reset sequence: presetn never asserted
# ---------------------------------------------------------------------------

set expected_failure apb_pslverr
set plusargs         {+skip_apb_reset}
