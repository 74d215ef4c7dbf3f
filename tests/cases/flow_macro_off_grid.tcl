# ============================================================================
# flow_macro_off_grid.tcl : a bank moved by half a site
# ============================================================================
# expect: macro_grid

set block [ord::get_db_block]
set bank [$block findInst {u_ring\/u_bank1\/u_macro}]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[$box xMin] + [ord::microns_to_dbu 0.24]}] [$box yMin]
$bank setPlacementStatus FIRM
