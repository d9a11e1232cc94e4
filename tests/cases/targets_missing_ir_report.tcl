# ---------------------------------------------------------------------------
# targets_missing_ir_report.tcl
# Bad input: the partition's shift workload report is missing
# ---------------------------------------------------------------------------

set expected_failure ir_drop

if {$case_stage eq "top"} {
    set ir_reports [lreplace $ir_reports 5 5 build/signoff/rx_port-missing/report.json]
}
