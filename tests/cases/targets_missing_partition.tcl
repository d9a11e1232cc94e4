# ---------------------------------------------------------------------------
# targets_missing_partition.tcl
# Bad input: the partition's final database is missing
# ---------------------------------------------------------------------------

set expected_failure utilization

if {$case_stage eq "top"} {
    set partition_db build/rx_port/missing.odb
}
