# ============================================================================
# footprint_strap_moved.def : a TopMetal1 VDD strap one track east
# ============================================================================
# expect: supply
# The reference layout with this change is written at run time.
move wire VDD TopMetal1 2.28 0
