Clock report, slow corner
  layout     build/eco/finish/maritime_cmb.def
  parasitics build/eco/finish/maritime_cmb.spef
clock     sinks       count     min    mean     max  window
clk_half  registers     403   2.300   2.312   2.334  1.9 to 3.0
clk_main  registers   12045   2.303   2.368   2.479  1.9 to 2.7
clk_main  memories        9   2.107   2.168   2.217  1.9 to 2.7
clk_qtr   registers     168   2.600   2.619   2.661  1.9 to 3.0
clk_ring  registers     790   0.942   0.959   0.970  0.0 to 2.7
PASS  insertion clk_half registers         2.300 to 2.334 ns, window 1.9 to 3.0, earliest u_estimator/result_code_rate[120]$_DFFE_PP0P_/CLK, latest u_estimator/result_toggle$_DFFE_PP0P_/CLK
PASS  insertion clk_main registers         2.303 to 2.479 ns, window 1.9 to 2.7, earliest u_regen/g_store[3].entry[158]$_DFF_PP0_/CLK, latest u_track/g_pending[0].params[62]$_DFF_PP0_/CLK
PASS  insertion clk_main memories          2.107 to 2.217 ns, window 1.9 to 2.7, earliest u_ingest/u_delay_ram0/u_macro/B_CLK, latest u_ring/u_bank1/u_macro/A_CLK
PASS  insertion clk_qtr registers          2.600 to 2.661 ns, window 1.9 to 3.0, earliest u_combiner/combined[17]$_DFF_PP0_/CLK, latest u_combiner/gain_q[9]$_DFF_PP0_/CLK
PASS  insertion clk_ring registers         0.942 to 0.970 ns, window 0.0 to 2.7, earliest u_ring/line_data[216]$_DFF_PP0_/CLK, latest u_ring/answer_data[1][8]$_DFFE_PP_/CLK
PASS  skew clk_half                        0.034 ns, limit 0.6, u_estimator/result_code_rate[120]$_DFFE_PP0P_/CLK 2.300 to u_estimator/result_toggle$_DFFE_PP0P_/CLK 2.334
PASS  skew clk_main                        0.372 ns, limit 0.6, u_ingest/u_delay_ram0/u_macro/B_CLK 2.107 to u_track/g_pending[0].params[62]$_DFF_PP0_/CLK 2.479
PASS  skew clk_qtr                         0.062 ns, limit 0.6, u_combiner/combined[17]$_DFF_PP0_/CLK 2.600 to u_combiner/gain_q[9]$_DFF_PP0_/CLK 2.661
PASS  skew clk_ring                        0.028 ns, limit 0.6, u_ring/line_data[216]$_DFF_PP0_/CLK 0.942 to u_ring/answer_data[1][8]$_DFFE_PP_/CLK 0.970
PASS  pair clk_main to clk_main            0.347 ns over 120636 register pairs, limit 0.6, u_clocking/run$_DFF_PP0_/CLK 2.454 to u_ingest/u_delay_ram0/u_macro/B_CLK 2.107
PASS  pair clk_main to clk_half            0.111 ns over 31067 register pairs, limit 0.6, u_track/g_rate[2].code[24]$_DFF_PP0_/CLK 2.411 to u_estimator/result_code_rate[88]$_DFFE_PP0P_/CLK 2.300
PASS  pair clk_main to clk_qtr             0.298 ns over 124 register pairs, limit 0.6, u_regen/replica_q[3]$_DFFE_PP0P_/CLK 2.320 to u_combiner/replica_q_q[3]$_DFF_PP0_/CLK 2.618
PASS  pair clk_half to clk_main            0.111 ns over 1626 register pairs, limit 0.6, u_estimator/result_code_rate[120]$_DFFE_PP0P_/CLK 2.300 to u_track/g_rate[2].code[24]$_DFF_PP0_/CLK 2.411
PASS  pair clk_half to clk_half            0.029 ns over 45882 register pairs, limit 0.6, u_estimator/step[2]$_DFFE_PP0P_/CLK 2.305 to u_estimator/result_toggle$_DFFE_PP0P_/CLK 2.334
note  pair clk_half to clk_qtr             no path
PASS  pair clk_qtr to clk_main             0.315 ns over 40 register pairs, limit 0.6, u_combiner/clip_count[10]$_DFFE_PP0P_/CLK 2.661 to u_ring/response_hold[54]$_DFFE_PP_/CLK 2.346
note  pair clk_qtr to clk_half             no path
PASS  pair clk_qtr to clk_qtr              0.062 ns over 3873 register pairs, limit 0.6, u_combiner/gain_q[9]$_DFF_PP0_/CLK 2.661 to u_combiner/combined[17]$_DFF_PP0_/CLK 2.600
note  lead g_engine[0].u_engine/u_code_ram/u_macro/A_CLK 0.166 ns over the earliest and 0.198 over the latest of 64 capture registers, no window set
note  lead g_engine[1].u_engine/u_code_ram/u_macro/A_CLK 0.146 ns over the earliest and 0.210 over the latest of 64 capture registers, no window set
note  lead u_ingest/u_delay_ram0/u_macro/A_CLK           write port, 0.260 ns against the mean of the clk_main registers
note  lead u_ingest/u_delay_ram0/u_macro/B_CLK           0.239 ns over the earliest and 0.272 over the latest of 32 capture registers, no window set
note  lead u_ingest/u_delay_ram1/u_macro/A_CLK           write port, 0.191 ns against the mean of the clk_main registers
note  lead u_ingest/u_delay_ram1/u_macro/B_CLK           0.130 ns over the earliest and 0.206 over the latest of 32 capture registers, no window set
note  lead u_ring/u_bank0/u_macro/A_CLK                  0.130 ns over the earliest and 0.211 over the latest of 64 capture registers, no window set
note  lead u_ring/u_bank1/u_macro/A_CLK                  0.113 ns over the earliest and 0.210 over the latest of 64 capture registers, no window set
note  lead u_track_code/u_code_ram/u_macro/A_CLK         0.170 ns over the earliest and 0.243 over the latest of 192 capture registers, no window set
PASS  gate g_engine[0].u_engine/g_window[0].u_window_gate/u_cell clk_main, 64 registers, 2.357 to 2.377 ns, window 1.9 to 2.7
PASS  gate g_engine[0].u_engine/g_window[1].u_window_gate/u_cell clk_main, 64 registers, 2.356 to 2.369 ns, window 1.9 to 2.7
PASS  gate g_engine[0].u_engine/g_window[2].u_window_gate/u_cell clk_main, 64 registers, 2.348 to 2.389 ns, window 1.9 to 2.7
PASS  gate g_engine[0].u_engine/g_window[3].u_window_gate/u_cell clk_main, 64 registers, 2.377 to 2.382 ns, window 1.9 to 2.7
PASS  gate g_engine[0].u_engine/u_ring_gate/u_cell               clk_main, 838 registers, 2.347 to 2.446 ns, window 1.9 to 2.7
PASS  gate g_engine[0].u_engine/u_staging_gate/u_cell            clk_main, 165 registers, 2.348 to 2.400 ns, window 1.9 to 2.7
PASS  gate g_engine[1].u_engine/g_window[0].u_window_gate/u_cell clk_main, 64 registers, 2.409 to 2.445 ns, window 1.9 to 2.7
PASS  gate g_engine[1].u_engine/g_window[1].u_window_gate/u_cell clk_main, 64 registers, 2.387 to 2.401 ns, window 1.9 to 2.7
PASS  gate g_engine[1].u_engine/g_window[2].u_window_gate/u_cell clk_main, 64 registers, 2.392 to 2.454 ns, window 1.9 to 2.7
PASS  gate g_engine[1].u_engine/g_window[3].u_window_gate/u_cell clk_main, 64 registers, 2.371 to 2.425 ns, window 1.9 to 2.7
PASS  gate g_engine[1].u_engine/u_ring_gate/u_cell               clk_main, 838 registers, 2.367 to 2.422 ns, window 1.9 to 2.7
PASS  gate g_engine[1].u_engine/u_staging_gate/u_cell            clk_main, 165 registers, 2.359 to 2.395 ns, window 1.9 to 2.7
PASS  gate u_clocking/u_half_gate/u_cell                         clk_half, 403 registers, 2.300 to 2.334 ns, window 1.9 to 3.0
PASS  gate u_clocking/u_qtr_gate/u_cell                          clk_qtr, 168 registers, 2.600 to 2.661 ns, window 1.9 to 3.0
PASS  gate u_correlator/u_dump_gate/u_cell                       clk_main, 769 registers, 2.363 to 2.391 ns, window 1.9 to 2.7
PASS  gate u_correlator/u_run_gate/u_cell                        clk_main, 804 registers, 2.327 to 2.349 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[0].u_gate/u_cell                      clk_main, 190 registers, 2.313 to 2.374 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[10].u_gate/u_cell                     clk_main, 195 registers, 2.363 to 2.411 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[11].u_gate/u_cell                     clk_main, 195 registers, 2.338 to 2.427 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[12].u_gate/u_cell                     clk_main, 195 registers, 2.354 to 2.478 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[13].u_gate/u_cell                     clk_main, 195 registers, 2.338 to 2.397 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[14].u_gate/u_cell                     clk_main, 195 registers, 2.352 to 2.433 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[15].u_gate/u_cell                     clk_main, 196 registers, 2.364 to 2.457 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[1].u_gate/u_cell                      clk_main, 195 registers, 2.340 to 2.386 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[2].u_gate/u_cell                      clk_main, 195 registers, 2.316 to 2.345 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[3].u_gate/u_cell                      clk_main, 195 registers, 2.303 to 2.376 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[4].u_gate/u_cell                      clk_main, 195 registers, 2.310 to 2.353 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[5].u_gate/u_cell                      clk_main, 195 registers, 2.343 to 2.402 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[6].u_gate/u_cell                      clk_main, 195 registers, 2.351 to 2.413 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[7].u_gate/u_cell                      clk_main, 195 registers, 2.376 to 2.411 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[8].u_gate/u_cell                      clk_main, 195 registers, 2.344 to 2.400 ns, window 1.9 to 2.7
PASS  gate u_regen/g_store[9].u_gate/u_cell                      clk_main, 195 registers, 2.345 to 2.389 ns, window 1.9 to 2.7
PASS  gate u_regen/u_run_gate/u_cell                             clk_main, 1194 registers, 2.317 to 2.353 ns, window 1.9 to 2.7
PASS  gate u_track/g_pending[0].u_gate/u_cell                    clk_main, 162 registers, 2.403 to 2.479 ns, window 1.9 to 2.7
PASS  gate u_track/g_pending[1].u_gate/u_cell                    clk_main, 162 registers, 2.357 to 2.428 ns, window 1.9 to 2.7
PASS  gate u_track/g_pending[2].u_gate/u_cell                    clk_main, 162 registers, 2.384 to 2.411 ns, window 1.9 to 2.7
PASS  gate u_track/g_pending[3].u_gate/u_cell                    clk_main, 162 registers, 2.362 to 2.431 ns, window 1.9 to 2.7
PASS  gate u_track/g_rate[0].u_gate/u_cell                       clk_main, 64 registers, 2.382 to 2.408 ns, window 1.9 to 2.7
PASS  gate u_track/g_rate[1].u_gate/u_cell                       clk_main, 64 registers, 2.390 to 2.401 ns, window 1.9 to 2.7
PASS  gate u_track/g_rate[2].u_gate/u_cell                       clk_main, 64 registers, 2.397 to 2.411 ns, window 1.9 to 2.7
PASS  gate u_track/g_rate[3].u_gate/u_cell                       clk_main, 64 registers, 2.395 to 2.414 ns, window 1.9 to 2.7
PASS  gate u_track/u_run_gate/u_cell                             clk_main, 1275 registers, 2.349 to 2.393 ns, window 1.9 to 2.7
PASS  gate u_track_code/g_capture[0].u_gate/u_cell               clk_main, 64 registers, 2.318 to 2.365 ns, window 1.9 to 2.7
PASS  gate u_track_code/g_capture[1].u_gate/u_cell               clk_main, 64 registers, 2.318 to 2.343 ns, window 1.9 to 2.7
PASS  gate u_track_code/g_capture[2].u_gate/u_cell               clk_main, 64 registers, 2.319 to 2.391 ns, window 1.9 to 2.7
61 passed, 0 failed

Clock report, fast corner
  layout     build/eco/finish/maritime_cmb.def
  parasitics build/eco/finish/maritime_cmb.spef
clock     sinks       count     min    mean     max  window
clk_half  registers     403   0.987   0.993   1.010  1.9 to 3.0
clk_main  registers   12045   0.998   1.034   1.089  1.9 to 2.7
clk_main  memories        9   0.914   0.938   0.957  1.9 to 2.7
clk_qtr   registers     168   1.130   1.136   1.155  1.9 to 3.0
clk_ring  registers     790   0.396   0.405   0.409  0.0 to 2.7
note  insertion clk_half registers         0.987 to 1.010 ns, window set at the slow corner
note  insertion clk_main registers         0.998 to 1.089 ns, window set at the slow corner
note  insertion clk_main memories          0.914 to 0.957 ns, window set at the slow corner
note  insertion clk_qtr registers          1.130 to 1.155 ns, window set at the slow corner
note  insertion clk_ring registers         0.396 to 0.409 ns, window set at the slow corner
PASS  skew clk_half                        0.023 ns, limit 0.6, u_estimator/result_code_rate[19]$_DFFE_PP0P_/CLK 0.987 to u_estimator/result_toggle$_DFFE_PP0P_/CLK 1.010
PASS  skew clk_main                        0.175 ns, limit 0.6, u_ingest/u_delay_ram0/u_macro/A_CLK 0.914 to g_engine[0].u_engine/ring[3][173]$_DFF_PP0_/CLK 1.089
PASS  skew clk_qtr                         0.025 ns, limit 0.6, u_combiner/combined[1]$_DFF_PP0_/CLK 1.130 to u_combiner/gain_q[9]$_DFF_PP0_/CLK 1.155
PASS  skew clk_ring                        0.013 ns, limit 0.6, u_ring/line_data[200]$_DFF_PP0_/CLK 0.396 to u_ring/line_data[278]$_DFF_PP0_/CLK 0.409
PASS  pair clk_main to clk_main            0.148 ns over 120636 register pairs, limit 0.6, u_clocking/run$_DFF_PP0_/CLK 1.062 to u_ingest/u_delay_ram0/u_macro/A_CLK 0.914
PASS  pair clk_main to clk_half            0.054 ns over 31067 register pairs, limit 0.6, u_track/g_rate[0].code[12]$_DFF_PP0_/CLK 1.042 to u_estimator/result_code_rate[12]$_DFFE_PP0P_/CLK 0.987
PASS  pair clk_main to clk_qtr             0.121 ns over 124 register pairs, limit 0.6, u_ingest/delayed_sample[6]$_DFFE_PP0P_/CLK 1.011 to u_combiner/replay_q_q[6]$_DFF_PP0_/CLK 1.132
PASS  pair clk_half to clk_main            0.079 ns over 1626 register pairs, limit 0.6, u_estimator/result_amplitude[2]$_DFFE_PP0P_/CLK 0.990 to u_track/position1[179]$_DFF_PP0_/CLK 1.070
PASS  pair clk_half to clk_half            0.016 ns over 45882 register pairs, limit 0.6, u_estimator/step[2]$_DFFE_PP0P_/CLK 0.994 to u_estimator/result_toggle$_DFFE_PP0P_/CLK 1.010
note  pair clk_half to clk_qtr             no path
PASS  pair clk_qtr to clk_main             0.135 ns over 40 register pairs, limit 0.6, u_combiner/clip_count[10]$_DFFE_PP0P_/CLK 1.155 to u_ring/response_hold[54]$_DFFE_PP_/CLK 1.020
note  pair clk_qtr to clk_half             no path
PASS  pair clk_qtr to clk_qtr              0.025 ns over 3873 register pairs, limit 0.6, u_combiner/gain_q[9]$_DFF_PP0_/CLK 1.155 to u_combiner/combined[1]$_DFF_PP0_/CLK 1.130
note  lead g_engine[0].u_engine/u_code_ram/u_macro/A_CLK 0.069 ns over the earliest and 0.084 over the latest of 64 capture registers, no window set
note  lead g_engine[1].u_engine/u_code_ram/u_macro/A_CLK 0.064 ns over the earliest and 0.097 over the latest of 64 capture registers, no window set
note  lead u_ingest/u_delay_ram0/u_macro/A_CLK           write port, 0.121 ns against the mean of the clk_main registers
note  lead u_ingest/u_delay_ram0/u_macro/B_CLK           0.098 ns over the earliest and 0.115 over the latest of 32 capture registers, no window set
note  lead u_ingest/u_delay_ram1/u_macro/A_CLK           write port, 0.095 ns against the mean of the clk_main registers
note  lead u_ingest/u_delay_ram1/u_macro/B_CLK           0.067 ns over the earliest and 0.094 over the latest of 32 capture registers, no window set
note  lead u_ring/u_bank0/u_macro/A_CLK                  0.064 ns over the earliest and 0.094 over the latest of 64 capture registers, no window set
note  lead u_ring/u_bank1/u_macro/A_CLK                  0.049 ns over the earliest and 0.093 over the latest of 64 capture registers, no window set
note  lead u_track_code/u_code_ram/u_macro/A_CLK         0.072 ns over the earliest and 0.102 over the latest of 192 capture registers, no window set
note  gate g_engine[0].u_engine/g_window[0].u_window_gate/u_cell clk_main, 64 registers, 1.021 to 1.029 ns, window set at the slow corner
note  gate g_engine[0].u_engine/g_window[1].u_window_gate/u_cell clk_main, 64 registers, 1.026 to 1.032 ns, window set at the slow corner
note  gate g_engine[0].u_engine/g_window[2].u_window_gate/u_cell clk_main, 64 registers, 1.017 to 1.034 ns, window set at the slow corner
note  gate g_engine[0].u_engine/g_window[3].u_window_gate/u_cell clk_main, 64 registers, 1.033 to 1.036 ns, window set at the slow corner
note  gate g_engine[0].u_engine/u_ring_gate/u_cell               clk_main, 838 registers, 1.025 to 1.089 ns, window set at the slow corner
note  gate g_engine[0].u_engine/u_staging_gate/u_cell            clk_main, 165 registers, 1.017 to 1.051 ns, window set at the slow corner
note  gate g_engine[1].u_engine/g_window[0].u_window_gate/u_cell clk_main, 64 registers, 1.043 to 1.057 ns, window set at the slow corner
note  gate g_engine[1].u_engine/g_window[1].u_window_gate/u_cell clk_main, 64 registers, 1.033 to 1.039 ns, window set at the slow corner
note  gate g_engine[1].u_engine/g_window[2].u_window_gate/u_cell clk_main, 64 registers, 1.035 to 1.058 ns, window set at the slow corner
note  gate g_engine[1].u_engine/g_window[3].u_window_gate/u_cell clk_main, 64 registers, 1.026 to 1.049 ns, window set at the slow corner
note  gate g_engine[1].u_engine/u_ring_gate/u_cell               clk_main, 838 registers, 1.029 to 1.062 ns, window set at the slow corner
note  gate g_engine[1].u_engine/u_staging_gate/u_cell            clk_main, 165 registers, 1.020 to 1.038 ns, window set at the slow corner
note  gate u_clocking/u_half_gate/u_cell                         clk_half, 403 registers, 0.987 to 1.010 ns, window set at the slow corner
note  gate u_clocking/u_qtr_gate/u_cell                          clk_qtr, 168 registers, 1.130 to 1.155 ns, window set at the slow corner
note  gate u_correlator/u_dump_gate/u_cell                       clk_main, 769 registers, 1.030 to 1.042 ns, window set at the slow corner
note  gate u_correlator/u_run_gate/u_cell                        clk_main, 804 registers, 1.015 to 1.026 ns, window set at the slow corner
note  gate u_regen/g_store[0].u_gate/u_cell                      clk_main, 190 registers, 1.001 to 1.034 ns, window set at the slow corner
note  gate u_regen/g_store[10].u_gate/u_cell                     clk_main, 195 registers, 1.026 to 1.051 ns, window set at the slow corner
note  gate u_regen/g_store[11].u_gate/u_cell                     clk_main, 195 registers, 1.028 to 1.057 ns, window set at the slow corner
note  gate u_regen/g_store[12].u_gate/u_cell                     clk_main, 195 registers, 1.034 to 1.069 ns, window set at the slow corner
note  gate u_regen/g_store[13].u_gate/u_cell                     clk_main, 195 registers, 1.026 to 1.040 ns, window set at the slow corner
note  gate u_regen/g_store[14].u_gate/u_cell                     clk_main, 195 registers, 1.025 to 1.052 ns, window set at the slow corner
note  gate u_regen/g_store[15].u_gate/u_cell                     clk_main, 196 registers, 1.031 to 1.075 ns, window set at the slow corner
note  gate u_regen/g_store[1].u_gate/u_cell                      clk_main, 195 registers, 1.019 to 1.049 ns, window set at the slow corner
note  gate u_regen/g_store[2].u_gate/u_cell                      clk_main, 195 registers, 1.009 to 1.023 ns, window set at the slow corner
note  gate u_regen/g_store[3].u_gate/u_cell                      clk_main, 195 registers, 1.000 to 1.028 ns, window set at the slow corner
note  gate u_regen/g_store[4].u_gate/u_cell                      clk_main, 195 registers, 0.998 to 1.031 ns, window set at the slow corner
note  gate u_regen/g_store[5].u_gate/u_cell                      clk_main, 195 registers, 1.021 to 1.051 ns, window set at the slow corner
note  gate u_regen/g_store[6].u_gate/u_cell                      clk_main, 195 registers, 1.023 to 1.048 ns, window set at the slow corner
note  gate u_regen/g_store[7].u_gate/u_cell                      clk_main, 195 registers, 1.034 to 1.059 ns, window set at the slow corner
note  gate u_regen/g_store[8].u_gate/u_cell                      clk_main, 195 registers, 1.018 to 1.046 ns, window set at the slow corner
note  gate u_regen/g_store[9].u_gate/u_cell                      clk_main, 195 registers, 1.020 to 1.037 ns, window set at the slow corner
note  gate u_regen/u_run_gate/u_cell                             clk_main, 1194 registers, 1.018 to 1.045 ns, window set at the slow corner
note  gate u_track/g_pending[0].u_gate/u_cell                    clk_main, 162 registers, 1.043 to 1.073 ns, window set at the slow corner
note  gate u_track/g_pending[1].u_gate/u_cell                    clk_main, 162 registers, 1.028 to 1.049 ns, window set at the slow corner
note  gate u_track/g_pending[2].u_gate/u_cell                    clk_main, 162 registers, 1.027 to 1.057 ns, window set at the slow corner
note  gate u_track/g_pending[3].u_gate/u_cell                    clk_main, 162 registers, 1.034 to 1.051 ns, window set at the slow corner
note  gate u_track/g_rate[0].u_gate/u_cell                       clk_main, 64 registers, 1.031 to 1.044 ns, window set at the slow corner
note  gate u_track/g_rate[1].u_gate/u_cell                       clk_main, 64 registers, 1.035 to 1.040 ns, window set at the slow corner
note  gate u_track/g_rate[2].u_gate/u_cell                       clk_main, 64 registers, 1.037 to 1.045 ns, window set at the slow corner
note  gate u_track/g_rate[3].u_gate/u_cell                       clk_main, 64 registers, 1.037 to 1.045 ns, window set at the slow corner
note  gate u_track/u_run_gate/u_cell                             clk_main, 1275 registers, 1.044 to 1.070 ns, window set at the slow corner
note  gate u_track_code/g_capture[0].u_gate/u_cell               clk_main, 64 registers, 1.008 to 1.027 ns, window set at the slow corner
note  gate u_track_code/g_capture[1].u_gate/u_cell               clk_main, 64 registers, 1.007 to 1.018 ns, window set at the slow corner
note  gate u_track_code/g_capture[2].u_gate/u_cell               clk_main, 64 registers, 1.010 to 1.036 ns, window set at the slow corner
11 passed, 0 failed
