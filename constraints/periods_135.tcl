# ============================================================================
# periods_135.tcl : functional-mode periods of the 135 MHz speed grade
# ============================================================================

# The one place of the speed grade's periods: its functional constraints
# read them, and the make file of the speed grade writes the clk_main period
# into its design description and the bench arguments from this file.
# Setup uncertainty is 3% of each period (specification, section on the
# speed grade). clk_half and clk_qtr follow from clk_main by the clock gates.

set main_period 7.407
set ring_period 50.0

set main_setup_uncertainty 0.222
set half_setup_uncertainty 0.444
set qtr_setup_uncertainty  0.889
set ring_setup_uncertainty 1.500
