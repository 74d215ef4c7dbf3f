target                   exit  last line
scan_shift                  0  SCAN PASS: 8 chains, 5107 shifts at 40.0 ns
reset_state                 0  RESET STATE PASS: 2200 slots after reset
clock_report                0  clock_report: PASS (slow 61 passed, 0 failed; fast 11 passed, 0 failed)
crossing_report             0  30 passed, 0 failed
check_floorplan_routed      0  15 passed, 0 failed
handoff_check               0  21 passed, 0 failed
engine_gate                 0  BENCH PASS
survivor_proof              0  survivor_proof: clips() with bit 15 inverted proved equal to clips()
scan_shift_bad              0  scan_shift refused tests/cases/scan_shift_bad.v, as it must
reset_state_bad             0  reset_state refused tests/cases/reset_state_bad.v, as it must
clock_report_bad            0  clock_report refused tests/cases/clock_late_leaf.tcl on insertion clk_half registers, as it must
crossing_report_bad         0  crossing_report refused tests/cases/crossing_unexplained.sdc on reason, as it must
check_floorplan_bad         0  check_floorplan refused tests/cases/scan_chain_wrong_port.def on scan_chains, as it must
handoff_check_bad           0  handoff_check refused tests/cases/handoff_unreferenced.sdc on setup func slow, as it must
engine_gate_bad             0  engine_gate refused tests/cases/engine_gate_stuck.patch, as it must
survivor_proof_bad          0  survivor_proof refused bit 23, as it must
