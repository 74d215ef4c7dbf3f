# ============================================================================
# footprint_outline_grown.lef : abstract one Metal2 pitch wider
# ============================================================================
# expect: outline
# The reference abstract with this change is written at run time.
size 2662.08 1674.54
