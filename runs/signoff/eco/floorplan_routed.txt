PASS  placed                 0 unplaced instances
PASS  utilization            52.65% of 2488.8 x 1557.4 um (cells 1188245, macros 852586 um2; 51 to 55%)
PASS  aspect                 1.598, long side west to east (1.55 to 1.65)
PASS  outline                core 2488.80 x 1557.36 um, settings 2488.80 x 1557.36
PASS  macro_orient           7 macros, all R0 or MX
PASS  macro_halo             every macro has a halo of 20 um
PASS  keep_out               0 rows and 0 cells inside macro halos
PASS  macro_arrangement      memories face and stand as planned
PASS  pin_edges              83 signal pins on their edges
PASS  routing_layers         signals on Metal2 to TopMetal1, within Metal1 to TopMetal1
PASS  pin_layers             pins and tracks on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; supply pins on TopMetal1
PASS  scan_chains            8 chains from scan_in to scan_out, 13398 flops and 8 lockup latches
PASS  scan_cover             0 scan flops on no chain
PASS  scan_balance           chains of 1672 to 1681 flops, longest 0.54% over shortest (1% at most, lockup latches not counted)
PASS  scan_sync_order        8 synchronizer first stages, each followed by its second stage
15 passed, 0 failed
