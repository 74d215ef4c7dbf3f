# ============================================================================
# maritime_cmb12_lp.mk : layout settings of the power recovery release
# ============================================================================

# Release 1.2's outline, memories, grid and tree at release 1.2's periods.
include flow/maritime_cmb12.mk

LEVEL             = maritime_cmb12_lp

# Pins at release 1.2's places, so that the chip floorplan takes the block
# unchanged.
PIN_PLACES        = flow/maritime_cmb12_pins.tcl

# Memory clock pins keep release 1.2's tree rule (flow/cts.tcl, no aims).
# The window holds release 1.2's routed leads, 0.01 to 0.28 ns over the
# earliest capture register, with 0.1 ns either side for the routes.
MEMORY_LEADS      = * -0.10 0.40

# Closure ECO on the routed layout: last hold ends, and leads out of their
# window.
FINISH_FROM       = route_eco
