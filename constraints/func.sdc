# ============================================================================
# func.sdc : functional mode
# ============================================================================

set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks_func.tcl]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode is static and low in functional operation. Holding it at 0 leaves
# the divided clocks' gates under the sequencer, selects clk_ring at its clock
# mux and the reset synchronizers instead of their bypass.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low outside scan shift, which keeps the clock gates under
# their functional enables and the scan flops on their data inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir environment.tcl]
source [file join $constraints_dir ports_func.tcl]
source [file join $constraints_dir exceptions_func.tcl]
