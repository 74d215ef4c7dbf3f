# ============================================================================
# modes.tcl : functional and shift modes on the built clock tree
# ============================================================================

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read once the tree is in place, each mode into scenes of
# its own. The shift mode times the paths between clock domains that the
# functional mode leaves without a hold check, and these need repair too.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
set scene_modes {slow func fast func shift_slow shift shift_fast shift}

# ----------------------------------------------------------------------------
# Memory hold margin
# ----------------------------------------------------------------------------

# The memories' inputs get 0.1 ns of hold beyond the clock's own 0.05 ns,
# which their models need at sign-off.
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend memory_clock_pins $pin
    }
  }
}
if {![llength $memory_clock_pins]} {
  error "modes: no clock pin on a memory"
}
foreach mode {shift func} {
  set_mode $mode
  set_clock_uncertainty -hold 0.15 $memory_clock_pins
}
