# ============================================================================
# flow_macro_outside.tcl : tracking code memory pushed past the core edge
# ============================================================================
# expect: macro_inside

set block [ord::get_db_block]
set memory [$block findInst {u_track_code\/u_code_ram\/u_macro}]
set box [$memory getBBox]
$memory setPlacementStatus PLACED
$memory setLocation [expr {[$box xMin] - [ord::microns_to_dbu 9.6]}] [$box yMin]
$memory setPlacementStatus FIRM
