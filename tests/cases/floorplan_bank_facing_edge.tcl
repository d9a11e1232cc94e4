# ---------------------------------------------------------------------------
# floorplan_bank_facing_edge.tcl
# Bad floorplan: a west data bank faces the die edge
# ---------------------------------------------------------------------------

set expected_failure orientation

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    lassign [$inst getLocation] x y
    if {$x > [$core xMin] + 1000} continue
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
}
