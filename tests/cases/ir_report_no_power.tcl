# ---------------------------------------------------------------------------
# ir_report_no_power.tcl
# Bad IR report: the power check measured nothing
# ---------------------------------------------------------------------------

set expected_failure power

dict unset report figures power_mw
