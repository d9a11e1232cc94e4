# ---------------------------------------------------------------------------
# floorplan_flit_pin_north.tcl
# Bad floorplan: a flit data pin on the north edge
# ---------------------------------------------------------------------------

set expected_failure pins

set port  [$block findBTerm {flit_data[0]}]
set shape [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set left  [$shape xMin]
set width [expr {[$shape xMax] - [$shape xMin]}]
set depth [expr {[$shape yMax] - [$shape yMin]}]
set layer [$shape getTechLayer]
set pin   [lindex [$port getBPins] 0]
odb::dbBPin_destroy $pin
set pin   [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $left [expr {[$die yMax] - $depth}] [expr {$left + $width}] [$die yMax]
$pin setPlacementStatus FIRM
