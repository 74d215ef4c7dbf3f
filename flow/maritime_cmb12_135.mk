# ============================================================================
# maritime_cmb12_135.mk : layout settings of the 135 MHz speed grade
# ============================================================================

# The speed grade is release 1.2's cell maritime_cmb12 at a 135 MHz main
# clock. It keeps release 1.2's outline, pin and memory places, ties and
# supply grid, so it takes every setting of that level; only its functional
# constraints, with the periods of constraints/periods_135.tcl, and the
# clock tree's aims at the memories differ.
include flow/maritime_cmb12.mk

LEVEL             = maritime_cmb12_135

# Pins at release 1.2's places, generated from its routed layout by
# scripts/pin_places.py, so that a chip takes the speed grade in its place.
PIN_PLACES        = flow/maritime_cmb12_pins.tcl
SDC_FILE          = constraints/func_135.sdc
PERIODS_FILE      = constraints/periods_135.tcl

# Clock tree: the delay lines' read clocks lead their capture registers by
# 0.20 to 0.33 ns and the code memories by 0.04 to 0.20 ns, since their scan
# capture flops missed setup with no lead. The banks and the write ports
# get no lead. MEMORY_LEADS holds these windows, which the clock report
# judges on the routed layout and the closure ECO sets. The routed leads
# came out 0.02 ns below to 0.13 ns above the tree's own estimate, so
# MEMORY_AIMS, the tree's aims, lie in the lower part of each window. Both
# are derived in the floorplan description, section on the speed grade.
MEMORY_LEADS      = RM_IHPSG13_2P_512x32_c2_bm_bist/B_CLK 0.20 0.33 \
                    RM_IHPSG13_1P_512x64_c2_bm_bist/A_CLK 0.04 0.20 \
                    * -0.06 0.10
MEMORY_AIMS       = RM_IHPSG13_2P_512x32_c2_bm_bist/B_CLK 0.20 0.24 \
                    RM_IHPSG13_1P_512x64_c2_bm_bist/A_CLK 0.08 0.12 \
                    * -0.05 -0.01

# Routing: the detailed routes took about 0.25 ns from the global routes'
# estimate on the tracking engine's longest paths, so the repair on the
# global routes keeps this much setup slack in hand.
ROUTE_SETUP_MARGIN = 0.3

# A closure ECO on the routed layout sets the memory leads into their
# windows on the routes' own parasitics and repairs the ends that still
# fail, and the finish takes its database.
FINISH_FROM       = route_eco
