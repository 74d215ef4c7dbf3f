# ============================================================================
# crossing_unexplained.sdc : a speed-grade multicycle path without its reason
# ============================================================================
# expect: reason

source [file join [file dirname [info script]] .. .. .. constraints func_135.sdc]
set_multicycle_path 2 -setup -end -from [get_clocks clk_main] -to [get_clocks clk_qtr]
