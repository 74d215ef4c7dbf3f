# ============================================================================
# flow_macro_overlap.tcl : one parameter bank moved onto the other
# ============================================================================
# expect: macro_overlap

set block [ord::get_db_block]
set upper [[$block findInst {u_ring\/u_bank0\/u_macro}] getBBox]
set lower [$block findInst {u_ring\/u_bank1\/u_macro}]
$lower setPlacementStatus PLACED
$lower setLocation [$upper xMin] [expr {[$upper yMin] - [ord::microns_to_dbu 3.78]}]
$lower setPlacementStatus FIRM
