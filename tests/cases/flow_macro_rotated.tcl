# ============================================================================
# flow_macro_rotated.tcl : a bank turned by 180 degrees in place
# ============================================================================
# expect: macro_orient

set block [ord::get_db_block]
set bank [$block findInst {u_ring\/u_bank1\/u_macro}]
set box [$bank getBBox]
lassign [list [$box xMin] [$box yMin]] x y
$bank setPlacementStatus PLACED
$bank setOrient R180

# The origin stays, so the turned bank is moved back over its old place.
set turned [$bank getBBox]
lassign [$bank getLocation] origin_x origin_y
$bank setLocation [expr {$origin_x + $x - [$turned xMin]}] [expr {$origin_y + $y - [$turned yMin]}]
$bank setPlacementStatus FIRM
