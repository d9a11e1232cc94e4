# ---------------------------------------------------------------------------
# targets_low_utilization.tcl
# Bad partition: cell area cut to 52.5% of the core
# ---------------------------------------------------------------------------

set expected_failure utilization

# Buffers are taken out until the partition stands at 52.5%, which lies
# inside a band of 2 points around 54% but outside the band of one point.
if {$case_stage eq "partition" && [info exists block] && $block ne ""} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set removal [expr {$used - 0.525 * double([$core dx]) * [$core dy]}]
    foreach inst [$block getInsts] {
        if {$removal <= 0} break
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        set removal [expr {$removal - double([$master getWidth]) * [$master getHeight]}]
        odb::dbInst_destroy $inst
    }
}
