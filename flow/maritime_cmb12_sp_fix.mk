# ============================================================================
# maritime_cmb12_sp_fix.mk : layout settings of release 1.6 at 117.5 MHz
# ============================================================================

# The spare cell base's settings, footprint and spare grid, laid out anew
# with the mended RTL.
include flow/maritime_cmb12_sp.mk

LEVEL = maritime_cmb12_sp-fix
