# ============================================================================
# place.tcl : global and detailed placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_stage
read_sdc $::env(SDC_FILE)
setup_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# scan_en and test_mode are held by case analysis in the functional mode,
# yet scan_en reaches every flop and must get its buffer tree here.
repair_design_ports

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

source [file dirname [info script]]/report.tcl
write_stage
