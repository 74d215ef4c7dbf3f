# ============================================================================
# pnr_hooks.tcl : router commands beyond OpenROAD's
# ============================================================================

# repair_design also buffers the ports that case analysis holds, which only
# the router's own -case_ports option does.
proc repair_design_ports {} {
  repair_design -case_ports
}

# Clock trees without copies of the gates in the clock network: a copied
# clock mux kept its clock input but lost its test input.
proc build_clock_trees {args} {
  clock_tree_synthesis -no_gate_clones {*}$args
}
