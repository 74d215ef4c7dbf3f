# ============================================================================
# flow_macro_in_halo.tcl : a bank moved to 3.68 um below the other
# ============================================================================
# expect: keep_out

set block [ord::get_db_block]
set upper [[$block findInst {u_ring\/u_bank0\/u_macro}] getBBox]
set lower [$block findInst {u_ring\/u_bank1\/u_macro}]
$lower setPlacementStatus PLACED
$lower setLocation [$upper xMin] [expr {[$upper yMin] - [ord::microns_to_dbu [expr {18 * 3.78}]]}]
$lower setPlacementStatus FIRM
