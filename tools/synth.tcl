# ============================================================================
# synth.tcl : gatesyn synthesis of the block
# ============================================================================

set top     $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cell library comes first, since the first file sets the units.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# The LEF gives the wire model; without it the library's wire load model
# more than doubles the estimate of a block this size.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}

set_dont_use -quiet $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(RTL_FILES)
set_reset_inputs $::env(RESET_PORTS)

# Flat names keep the slash, so the constraints name one object everywhere.
set_flatten_separator /

# Each unit keeps its cells under its own name for the count; logic is
# still optimised across the units.
set_keep_hierarchy -all -across

# Registers stay as written, constant and equal ones too, and store the
# value of the RTL, so that the sign-off and equivalence checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [file dirname $::env(SDC_HELPER)] $::env(SDC_FILE)

# The instantiated clock gates and muxes stay, also where always enabled.
set_dont_touch [get_cells -hierarchical u_cell]

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $out_dir/stages

report_results                > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat       > $out_dir/cell_usage.txt
report_checks -path_count 20  > $out_dir/paths.txt

write_netlist -flat -paths $out_dir/$top.v
