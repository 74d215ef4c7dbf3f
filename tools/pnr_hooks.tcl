# ============================================================================
# pnr_hooks.tcl : router commands beyond OpenROAD's
# ============================================================================

# repair_design also buffers the ports that case analysis holds, which only
# the router's own -case_ports option does.
proc repair_design_ports {} {
  repair_design -case_ports
}
