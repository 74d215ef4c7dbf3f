# ============================================================================
# maritime_cmb12_sp.mk : layout settings of the spare cell base
# ============================================================================

# Release 1.4's settings, outline, pins, memories, grid and tree.
include flow/maritime_cmb12_lp.mk

LEVEL       = maritime_cmb12_sp

# Spare clusters on a grid of columns and rows over the standard-cell area
# between the macro rows, created after placement (flow/spares.tcl).
SPARE_GRID  = 8 6
STITCH_FROM = spares
