# ============================================================================
# clocks_func.tcl : functional-mode clocks and uncertainty
# ============================================================================

set main_period 8.510
set ring_period 50.0

# ----------------------------------------------------------------------------
# Main clock and divided clocks
# ----------------------------------------------------------------------------

create_clock -name clk_main -period $main_period [get_ports clk_main]

# Declared on the shift-mode clock mux output rather than on the divider flop
# u_clocking/half_divider, because a generated clock on a register output
# stops the clock tree builder. Rising edges align with clk_main.
create_generated_clock -name clk_half -source [get_ports clk_main] \
    -master_clock clk_main -divide_by 2 [get_pins u_clocking/u_half_mux/u_cell/X]

# Declared on the mux output after u_clocking/qtr_divider for the same reason.
create_generated_clock -name clk_qtr -source [get_ports clk_main] \
    -master_clock clk_main -divide_by 4 [get_pins u_clocking/u_qtr_mux/u_cell/X]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------

create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.256 [get_clocks clk_main]
set_clock_uncertainty -setup 0.511 [get_clocks clk_half]
set_clock_uncertainty -setup 1.022 [get_clocks clk_qtr]
set_clock_uncertainty -setup 1.500 [get_clocks clk_ring]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ----------------------------------------------------------------------------
# Built tree
# ----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
