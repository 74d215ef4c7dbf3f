# ============================================================================
# flow_unconstrained.sdc : functional mode with one output left untimed
# ============================================================================
# expect: constrained

source [file join [file dirname [info script]] .. .. constraints func.sdc]

unset_output_delay -clock clk_main [get_ports dac_valid]
