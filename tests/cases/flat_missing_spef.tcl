# ---------------------------------------------------------------------------
# flat_missing_spef.tcl
# Bad flat run: the partition parasitics are missing
# ---------------------------------------------------------------------------

set expected_failure input

set partition_spef [file rootname $partition_spef].missing.spef
