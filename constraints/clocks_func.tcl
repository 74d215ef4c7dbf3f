# ============================================================================
# clocks_func.tcl : functional-mode clocks and uncertainty
# ============================================================================

# The level's periods and uncertainty: periods.tcl, or the file that the
# level's own constraints name in clock_periods before they read these.
if {![info exists clock_periods]} {
    set clock_periods [file join [file dirname [info script]] periods.tcl]
}
source $clock_periods
unset clock_periods

# ----------------------------------------------------------------------------
# Main clock and divided clocks
# ----------------------------------------------------------------------------

create_clock -name clk_main -period $main_period [get_ports clk_main]

# The divided clocks are clk_main pulses that the sequencer's clock gates
# pass on the first edge of every second or fourth cycle, so each rising
# edge is a clk_main rising edge and each pulse lasts one clk_main high phase.
create_generated_clock -name clk_half -source [get_ports clk_main] \
    -master_clock clk_main -edges {1 2 5} [get_pins u_clocking/u_half_gate/u_cell/GCLK]

create_generated_clock -name clk_qtr -source [get_ports clk_main] \
    -master_clock clk_main -edges {1 2 9} [get_pins u_clocking/u_qtr_gate/u_cell/GCLK]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------

create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup $main_setup_uncertainty [get_clocks clk_main]
set_clock_uncertainty -setup $half_setup_uncertainty [get_clocks clk_half]
set_clock_uncertainty -setup $qtr_setup_uncertainty  [get_clocks clk_qtr]
set_clock_uncertainty -setup $ring_setup_uncertainty [get_clocks clk_ring]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ----------------------------------------------------------------------------
# Built tree
# ----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
