# ---------------------------------------------------------------------------
# handoff_stale_view.tcl
# Bad hand-off: the partition was rebuilt after its views
# ---------------------------------------------------------------------------

set expected_failure stale

dict set hashes build/rx_port/final.odb [string repeat 0 64]
