# ============================================================================
# ports_func.tcl : functional-mode port budgets by interface
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Sample interface (clk_main)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_main]

set replay_ports [get_ports {replay_data[*] replay_valid}]
set_input_delay {*}$outside -max 3.8 $replay_ports
set_input_delay {*}$outside -min 0.0 $replay_ports

set_input_delay {*}$outside -max 4.6 [get_ports sample_sync]
set_input_delay {*}$outside -min 0.0 [get_ports sample_sync]

set dac_ports [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$outside -max 3.0 $dac_ports
set_output_delay {*}$outside -min 0.0 $dac_ports

# ----------------------------------------------------------------------------
# Scan interface (clk_main)
# ----------------------------------------------------------------------------

set scan_budget [expr {0.4 * $main_period}]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# ----------------------------------------------------------------------------
# Ring interface (clk_ring)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_ring]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$outside -max 25.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -max 22.5 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs
