# ============================================================================
# setup.tcl : libraries, corners and routing layers
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_corners slow fast

foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

set_dont_use $::env(DONT_USE_CELLS)

# Router-specific commands, wrapped by the tool setup
source $::env(PNR_HOOKS)

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# A stage starts from the database of the stage before it, which holds the
# physical views, or from the netlist and the views.
proc read_stage {} {
  if {$::env(STAGE_IN_DB) ne ""} {
    read_db $::env(STAGE_IN_DB)
    return
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}

proc write_stage {} {
  set base $::env(STAGE_OUT)/$::env(DESIGN_TOP)
  write_db  $base.odb
  write_def $base.def
}

proc setup_layers {} {
  source $::env(RC_FILE)
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
}
