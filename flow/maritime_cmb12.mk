# ============================================================================
# maritime_cmb12.mk : layout settings of the twelve-channel derivative
# ============================================================================

# The derivative keeps every setting of maritime_cmb but its name, outline,
# memory count and the third engine's code memory on the north edge.
include flow/settings.mk

DESIGN_TOP        = maritime_cmb12

# Eight SRAMs: the third engine brings its code memory.
SRAM_COUNT        = 8

# Outline: see the floorplan description, section on the derivative.
CORE_WIDTH        = 2641.44
CORE_HEIGHT       = 1651.86

NORTH_ENGINES     = 3
