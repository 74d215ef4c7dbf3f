# ============================================================================
# footprint_sram_moved.def : delay-line half 1 one Metal2 pitch east
# ============================================================================
# expect: memories
# The reference layout with this change is written at run time.
move component u_ingest/u_delay_ram1/u_macro 0.48 0
