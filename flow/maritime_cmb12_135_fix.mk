# ============================================================================
# maritime_cmb12_135_fix.mk : layout settings of release 1.6 at 135 MHz
# ============================================================================

# Release 1.3's periods, footprint, memory leads and closure, laid out anew
# with the mended RTL.
include flow/maritime_cmb12_135.mk

LEVEL = maritime_cmb12_135-fix
