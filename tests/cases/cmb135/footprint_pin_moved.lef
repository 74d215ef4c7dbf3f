# ============================================================================
# footprint_pin_moved.lef : clk_main's pin one Metal2 pitch east
# ============================================================================
# expect: pins
# The reference abstract with this change is written at run time.
move pin clk_main 0.48 0
