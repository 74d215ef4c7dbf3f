# ============================================================================
# handoff_unreferenced.sdc : functional constraints as written before the tree
# ============================================================================
# expect: setup func slow

current_design maritime_cmb12

create_clock -name clk_main -period 7.4070 [get_ports {clk_main}]
create_generated_clock -name clk_half -source [get_ports {clk_main}] -master_clock [get_clocks {clk_main}] -edges {1 2 5} [get_pins {u_clocking\/u_half_gate\/u_cell/GCLK}]
create_generated_clock -name clk_qtr -source [get_ports {clk_main}] -master_clock [get_clocks {clk_main}] -edges {1 2 9} [get_pins {u_clocking\/u_qtr_gate\/u_cell/GCLK}]
create_clock -name clk_ring -period 50.0000 [get_ports {clk_ring}]
set_clock_uncertainty -setup 0.2220 clk_main
set_clock_uncertainty -setup 0.4440 clk_half
set_clock_uncertainty -setup 0.8890 clk_qtr
set_clock_uncertainty -setup 1.5000 clk_ring
set_clock_uncertainty -hold 0.0500 [all_clocks]

set_case_analysis 0 [get_ports {test_mode}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [all_inputs]
set_load -pin_load 0.0200 [all_outputs]

set_input_delay 3.8000 -clock [get_clocks {clk_main}] -max [get_ports {replay_data[*] replay_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_main}] -min [get_ports {replay_data[*] replay_valid}]
set_input_delay 4.6000 -clock [get_clocks {clk_main}] -max [get_ports {sample_sync}]
set_input_delay 0.0000 -clock [get_clocks {clk_main}] -min [get_ports {sample_sync}]
set_output_delay 3.0000 -clock [get_clocks {clk_main}] -max [get_ports {dac_data[*] dac_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_main}] -min [get_ports {dac_data[*] dac_valid}]
set_input_delay 25.0000 -clock [get_clocks {clk_ring}] -max [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_ring}] -min [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay 22.5000 -clock [get_clocks {clk_ring}] -max [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_ring}] -min [get_ports {ring_out_data[*] ring_out_valid}]

set_max_delay -ignore_clock_latency -from [get_ports {rst_main_n rst_ring_n}] 7.4070
set_false_path -hold -from [get_ports {rst_main_n rst_ring_n}]
set_clock_groups -asynchronous -group [get_clocks {clk_main clk_half clk_qtr}] -group [get_clocks {clk_ring}]
