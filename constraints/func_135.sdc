# ============================================================================
# func_135.sdc : functional mode of the 135 MHz speed grade
# ============================================================================

# The functional constraints of release 1.2 at the speed grade's periods.
# Only the periods and their uncertainty differ; the port budgets stay in ns.

set clock_periods [file join [file dirname [info script]] periods_135.tcl]

source [file join [file dirname [info script]] func.sdc]
