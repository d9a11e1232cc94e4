# ---------------------------------------------------------------------------
# ir_report_missing_rail.tcl
# Bad IR report: the drop on VSS is left out
# ---------------------------------------------------------------------------

set expected_failure rail

set kept {}
foreach item [dict get $report checks ir items] {
    if {[dict get $item name] ne "drop/VSS"} { lappend kept $item }
}
dict set report checks ir items $kept
