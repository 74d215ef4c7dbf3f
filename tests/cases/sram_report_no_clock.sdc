# Bad case of make sram_report_bad: functional constraints without any clock,
# under which no path at an SRAM pin is constrained and the report must stop.
set_input_delay 1.0 [all_inputs]
set_output_delay 1.0 [all_outputs]
