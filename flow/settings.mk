# ============================================================================
# settings.mk : layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

DESIGN_TOP        = maritime_cmb
PLATFORM_DIR      = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR          = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF          = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF          = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
RC_FILE           = $(PLATFORM_DIR)/setRC.tcl
SLOW_CELL_LIB     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_CELL_LIB     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Seven SRAMs: two delay line halves, a code memory for each of the two
# engines and one for tracking, and two parameter banks.
SRAM_COUNT        = 7

MACROS            = RM_IHPSG13_2P_512x32_c2_bm_bist \
                    RM_IHPSG13_1P_512x64_c2_bm_bist \
                    RM_IHPSG13_1P_64x64_c2_bm_bist

# The memories' views are the kit's. The platform's copies of the
# single-port Liberty files give max_capacitance in the wrong unit
# (6.4e-14 pF), which no driver can meet.
MACRO_LEFS        = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
MACRO_SLOW_LIBS   = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS   = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

SLOW_LIBS         = $(SLOW_CELL_LIB) $(MACRO_SLOW_LIBS)
FAST_LIBS         = $(FAST_CELL_LIB) $(MACRO_FAST_LIBS)

SITE              = CoreSite
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = TopMetal1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Scan flops stay out until the swap after the floorplan, delay cells until
# hold repair. The rest is the platform's own list.
DONT_USE_CELLS    = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
SYNTH_DONT_USE    = $(DONT_USE_CELLS) sg13g2_sdf* sg13g2_dlygate*
RESET_PORTS       = rst_main_n rst_ring_n

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

CORE_WIDTH        = 2488.80
CORE_HEIGHT       = 1557.36
CORE_MARGIN       = 10
MACRO_HALO        = 20

# Space between the two north code memories for the ring pins.
NORTH_GAP         = 220
# Code memories on the north edge. With two, engine 1's stands NORTH_GAP
# east of engine 0's; with three, engine 2's stands in the north-east
# corner, engine 1's two halos west of it, and the ring pins take the gap
# that is left between engines 0 and 1.
NORTH_ENGINES     = 2
# Code memories of engines beyond those on the north edge stand in the
# east, this far apart below the north edge of the core.
ENGINE_DROP       = 330
# Space between the two parameter banks, which stand back to back. Two
# halos, so that neither bank stands in the other's halo.
BANK_GAP          = 40

IO_PLACER_H       = Metal3
IO_PLACER_V       = Metal2

WEST_PINS         = replay_*
EAST_PINS         = dac_*
SOUTH_PINS        = clk_main rst_main_n sample_sync test_mode scan_*
NORTH_PINS        = clk_ring rst_ring_n ring_*

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

SCAN_FLOPS        = sg13g2_dfrbp*
SCAN_FROM         = dfrbp
SCAN_TO           = sdfrbp
SCAN_ENABLE_PORT  = scan_en
SCAN_OUT_PORT     = scan_out

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

RAIL_WIDTH        = 0.44
TM1_WIDTH         = 4.0
TM1_PITCH         = 75.6
TM1_OFFSET        = 13.6

# Core straps on Metal5, placed midway between rails by the grid script.
CORE_M5_WIDTH     = 2.0
CORE_M5_PITCH     = 75.6

# Straps over the memories: width, and pitch of a power and ground pair.
MACRO_M5_WIDTH    = 4.0
MACRO_M5_PITCH    = 30.0
# Least distance from a strap to the end of the array supply bar.
MACRO_M5_INSET    = 2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DENSITY     = 0.60
PLACE_SEED        = 1
