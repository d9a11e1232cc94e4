# ---------------------------------------------------------------------------
# ir_report_other_database.tcl
# Bad IR report: sign-off ran on an earlier database
# ---------------------------------------------------------------------------

set expected_failure database

set database_hash [string repeat 0 64]
