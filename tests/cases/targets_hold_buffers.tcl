# ---------------------------------------------------------------------------
# targets_hold_buffers.tcl
# Bad partition: every sixth logic cell named as a hold buffer
# ---------------------------------------------------------------------------

set expected_failure hold_buffers

if {$case_stage eq "partition" && $block ne ""} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[incr count] % 6 == 0} { $inst rename hold[expr {900000 + $count}] }
    }
}
