# ---------------------------------------------------------------------------
# floorplan_bank_off_edge.tcl
# Bad floorplan: a west data bank 10 um from its edge
# ---------------------------------------------------------------------------

set expected_failure macro

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    lassign [$inst getLocation] x y
    if {$x > [$core xMin] + 1000} continue
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus FIRM
    break
}
