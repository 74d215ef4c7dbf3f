# ============================================================================
# footprint_port_via.lef : a via in clk_main's port, which is not read
# ============================================================================
# expect: pins
# The reference abstract with this change is written at run time.
via pin clk_main Via1_XX 1212 0.36
