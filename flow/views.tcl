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

write_timing_model -corner $corner -library_name $::env(DESIGN_TOP)_$corner \
  $::env(STAGE_OUT)/$::env(DESIGN_TOP)_$corner.lib
