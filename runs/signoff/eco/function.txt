Function group of the release 1.1 sign-off, run 15 (commit 3060883):

signoff 1.6d: maritime_cmb-eco (block, ihp-sg13g2); logs in /var/cache/maritime-cmb/build/signoff/eco_function3
PASS  lock         1 of 1 items passed, 0 s
PASS  design       14 of 14 items passed, 2 s
PASS  bench        16 of 16 items passed, 569 s
PASS  coverage     8 of 8 items passed, 572 s
OPEN  mutants      1 of 2 items passed, 1325 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/maritime-cmb/build/signoff/eco_function3/mutants/mutants.csv [open: 25 of 30 caught (83.3%), bar 26. Survivor 9, new in release 1.1, flips bit 15 of the rounded product in the saturation test, a bit that the range test never reads, so no test can catch it. Survivors 2, 4, 10 and 25 are release 1.0's, which no test through the ports reaches (testbench notes, section 4). Survivors 4 and 109, the engine clock gate held open, are caught by the own check engine_gate, whose bench reads the gate inside the design, which the sign-off command's benches may not.]
figures: bench_cycles_per_sample=4 bench_latency_spread_samples=0 bench_latency_samples=2052
SIGNOFF PARTIAL maritime_cmb-eco (not signed off): 4 passed; open: mutants; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

        note: survivor 2 (all): rtl/cmb_track_engine.sv:774: u_track.corr_valid stuck at 1
        note: survivor 4 (all): rtl/cmb_chan_engine.sv:152: bit 0 of a constant inverted in 'quiet_slots != 2'd2', in the logic of g_engine[0].u_engine.wake (Yosys's $ne, pin B, bit 0 of 2)
        note: survivor 9 (all): rtl/cmb_combiner.sv:94: bit 15 of 'product + 32'sd2048' inverted, in the logic of u_combiner.clipped (Yosys's $add, pin Y, bit 15 of 32)
        note: survivor 10 (all): rtl/cmb_track_code.sv:91: u_track_code.last_grant[1] stuck at 1 (Yosys's $aldff, pin Q, bit 1 of 2)
        note: survivor 25 (all): rtl/cmb_ring_node.sv:443: u_clocking.test_mode inverted as the condition of 'test_mode ? rst_ring_n : ring_ready_sync', in the logic of u_ring.ring_ready
        note: survivor 99 (control): rtl/cmb_track_engine.sv:453: 'engine_free && serve' stuck at 1 as the condition of 'if (engine_free && serve) begin', in the logic of u_track.request_wrap
        note: survivor 108 (control): rtl/cmb_clocking.sv:115: u_clocking.phase is never reset
        note: survivor 109 (control): rtl/cmb_chan_engine.sv:152: 'quiet_slots != 2'd2' stuck at 1, in the logic of g_engine[0].u_engine.wake
