# ============================================================================
# handoff_sourced.sdc : hand-off constraints that source the project's
# ============================================================================
# expect: plain func

source [file join [file dirname [info script]] .. .. .. constraints func_135.sdc]
