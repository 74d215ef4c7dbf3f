# ============================================================================
# periods.tcl : functional-mode periods of releases 1.0 to 1.2
# ============================================================================

# The one place of these periods: the functional constraints read them, and
# the design description of each release gives the same clk_main period.
# Setup uncertainty is 3% of each period (specification, clocking section).

set main_period 8.510
set ring_period 50.0

set main_setup_uncertainty 0.256
set half_setup_uncertainty 0.511
set qtr_setup_uncertainty  1.022
set ring_setup_uncertainty 1.500
