# ---------------------------------------------------------------------------
# targets_wide_channel.tcl
# Bad top: u_port3 moved 13 um east
# ---------------------------------------------------------------------------

set expected_failure channel

if {$case_stage eq "top" && $top_block ne ""} {
    set inst [$top_block findInst u_port3]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 13 * [$top_block getDbUnitsPerMicron]}] $y
}
