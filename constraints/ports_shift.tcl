# ============================================================================
# ports_shift.tcl : scan-shift port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_main]
set budget  [expr {0.4 * $main_period}]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs [get_ports {
    replay_data[*] replay_valid sample_sync rst_main_n test_mode
    scan_en scan_in[*] rst_ring_n ring_in_data[*] ring_in_valid
}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set outputs [get_ports {dac_data[*] dac_valid scan_out[*] ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
