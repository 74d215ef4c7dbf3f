# ============================================================================
# views.tcl : timing view of the block at one corner
# ============================================================================

# Each corner is written in a session of its own: with both corners loaded,
# the fast view would take the slow corner's clock-to-output times.
set corner $::env(VIEW_CORNER)
set base   $::env(FINISH_DIR)/$::env(DESIGN_TOP)

define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_IN_DB)
read_sdc ${base}_views.sdc
read_spef $base.spef

# No port's data path starts or ends at a memory, so the port arcs rest on
# the cell libraries alone. The minimum period of clk_main does not: at the
# slow corner it is set by the delay memories' read (B_CLK to B_DOUT), whose
# time is the kit's compiled memory model. The memories' fast view is
# characterized at -55 C, against -40 C for the cells.

# The writer leaves out exceptions with -to and warns of it. Each of them
# lies between registers inside the block, so no port arc changes.

write_timing_model -corner $corner -library_name $::env(DESIGN_TOP)_$corner \
  $::env(STAGE_OUT)/$::env(DESIGN_TOP)_$corner.lib
