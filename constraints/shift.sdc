# ============================================================================
# shift.sdc : scan-shift mode
# ============================================================================

set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks_shift.tcl]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode is held high during scan. The divided clocks' gates then stay
# open, the ring clock mux passes clk_main in place of clk_ring, and the reset
# pins bypass their synchronizers, so every flop shifts on clk_main.
set_case_analysis 1 [get_ports test_mode]

# scan_en is held high while the chains shift, which opens every clock gate and
# selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir environment.tcl]
source [file join $constraints_dir ports_shift.tcl]
