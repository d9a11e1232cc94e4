# ---------------------------------------------------------------------------
# handoff_missing_view.tcl
# Bad hand-off: one view was never written
# ---------------------------------------------------------------------------

set expected_failure missing

set view  [lindex $pairs 0]
set pairs [lreplace $pairs 0 0 [file rootname $view].missing[file extension $view]]
