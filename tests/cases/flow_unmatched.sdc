# ============================================================================
# flow_unmatched.sdc : functional mode with an exception on a missing register
# ============================================================================
# expect: sdc_read

source [file join [file dirname [info script]] .. .. constraints func.sdc]

set_false_path -hold -from [get_cells u_ring/request_holder*]
