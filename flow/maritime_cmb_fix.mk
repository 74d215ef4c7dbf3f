# ============================================================================
# maritime_cmb_fix.mk : layout settings of release 1.6 of maritime_cmb
# ============================================================================

# Release 1.0's outline, pins, memories, grid and tree, laid out anew with
# the mended RTL.
include flow/settings.mk

LEVEL = maritime_cmb-fix
