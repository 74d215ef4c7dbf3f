# ============================================================================
# maritime_cmb-fix.toml : sign-off configuration of release 1.6
# ============================================================================

# Release 1.6 of maritime_cmb is release 1.1's function with the mends in
# fixes/, laid out anew on the locked outline. Its RTL and bench are built in
# a copy under the build folder.
include = "signoff/maritime_cmb.limits.toml"
name    = "maritime_cmb-fix"
design  = "$build/fix/design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# The build folder of the flow; make signoff passes its own.
[vars]
build = "build"

[files]
synth = "$build/fix/synth/maritime_cmb.v"
def   = "$build/fix/finish/maritime_cmb.def"
gds   = "$build/fix/finish/maritime_cmb.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring/request_toggle"]
reason = "ring request toggle, taken into clk_main by the two-flop synchronizer u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring/request_hold*"]
reason = "request words held from before the toggle until the acknowledge, read on clk_main only after the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring/response_toggle"]
reason = "response toggle, taken into clk_ring by the two-flop synchronizer u_response_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring/response_hold*"]
reason = "response words held from before the toggle, captured on clk_ring only after the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clocking/u_main_reset_sync/q", "u_clocking/u_ring_reset_sync/q"]
reason = "each half of the ring node learns of the other half's reset through its own two-flop reset indication"

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_main_n", "rst_ring_n"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously and released through a two-flop synchronizer in each clock that they reset"

[[crossing]]
scheme = "other"
from   = ["rst_main_n", "rst_ring_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the flop resets directly and are timed as clk_main inputs"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains or tree branches; transparent only in the shift mode's low clock phase"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "cmb_correlator"
text   = ["if (dropped_count != 16'hffff) begin"]
reason = "the counter saturates only after 65,535 dropped dumps"

[[coverage.exclude]]
module = "cmb_correlator"
text   = ["end else if (dump_state == DUMP_IDLE) begin"]
reason = "an epoch mark that finds the dump armed or toggled always falls where the program already runs, so the drop branch takes it"

[[coverage.exclude]]
module = "cmb_ring_node"
text   = ["default: begin"]
reason = "the host state machine only takes its five encoded states"

[[coverage.exclude]]
module = "cmb_track_engine"
text   = ["if (count != '0) begin"]
reason = "the running window empties only when a block start comes less than 24 slots after an apply, which the specification leaves undefined (section 6.2)"

[[coverage.exclude]]
module = "cmb_regen_engine"
text   = ["if (count != '0) begin"]
reason = "the replica window starts from a tracking snapshot, so it empties only in the same undefined case"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The block is fed only where the chip's TopMetal2 stripes cross its
# TopMetal1 straps (integration notes, section on the assumed chip grid).
[power]
# Generated by scripts/power_sources.py from the routed DEF: one point
# where each TopMetal1 strap meets a chip TopMetal2 stripe of its net; the
# stripes are 180 um apart for each net, VDD from y = 45 um and
# VSS from y = 135 um.
sources.VDD = [
  ["TopMetal1", 61.48, 45.00], ["TopMetal1", 61.48, 225.00], ["TopMetal1", 61.48, 405.00],
  ["TopMetal1", 61.48, 585.00], ["TopMetal1", 61.48, 765.00], ["TopMetal1", 61.48, 945.00],
  ["TopMetal1", 61.48, 1125.00], ["TopMetal1", 61.48, 1305.00], ["TopMetal1", 61.48, 1485.00],
  ["TopMetal1", 137.08, 45.00], ["TopMetal1", 137.08, 225.00], ["TopMetal1", 137.08, 405.00],
  ["TopMetal1", 137.08, 585.00], ["TopMetal1", 137.08, 765.00], ["TopMetal1", 137.08, 945.00],
  ["TopMetal1", 137.08, 1125.00], ["TopMetal1", 137.08, 1305.00], ["TopMetal1", 137.08, 1485.00],
  ["TopMetal1", 212.68, 45.00], ["TopMetal1", 212.68, 225.00], ["TopMetal1", 212.68, 405.00],
  ["TopMetal1", 212.68, 585.00], ["TopMetal1", 212.68, 765.00], ["TopMetal1", 212.68, 945.00],
  ["TopMetal1", 212.68, 1125.00], ["TopMetal1", 212.68, 1305.00], ["TopMetal1", 212.68, 1485.00],
  ["TopMetal1", 288.28, 45.00], ["TopMetal1", 288.28, 225.00], ["TopMetal1", 288.28, 405.00],
  ["TopMetal1", 288.28, 585.00], ["TopMetal1", 288.28, 765.00], ["TopMetal1", 288.28, 945.00],
  ["TopMetal1", 288.28, 1125.00], ["TopMetal1", 288.28, 1305.00], ["TopMetal1", 288.28, 1485.00],
  ["TopMetal1", 363.88, 45.00], ["TopMetal1", 363.88, 225.00], ["TopMetal1", 363.88, 405.00],
  ["TopMetal1", 363.88, 585.00], ["TopMetal1", 363.88, 765.00], ["TopMetal1", 363.88, 945.00],
  ["TopMetal1", 363.88, 1125.00], ["TopMetal1", 363.88, 1305.00], ["TopMetal1", 363.88, 1485.00],
  ["TopMetal1", 439.48, 45.00], ["TopMetal1", 439.48, 225.00], ["TopMetal1", 439.48, 405.00],
  ["TopMetal1", 439.48, 585.00], ["TopMetal1", 439.48, 765.00], ["TopMetal1", 439.48, 945.00],
  ["TopMetal1", 439.48, 1125.00], ["TopMetal1", 439.48, 1305.00], ["TopMetal1", 439.48, 1485.00],
  ["TopMetal1", 515.08, 45.00], ["TopMetal1", 515.08, 225.00], ["TopMetal1", 515.08, 405.00],
  ["TopMetal1", 515.08, 585.00], ["TopMetal1", 515.08, 765.00], ["TopMetal1", 515.08, 945.00],
  ["TopMetal1", 515.08, 1125.00], ["TopMetal1", 515.08, 1305.00], ["TopMetal1", 515.08, 1485.00],
  ["TopMetal1", 590.68, 45.00], ["TopMetal1", 590.68, 225.00], ["TopMetal1", 590.68, 405.00],
  ["TopMetal1", 590.68, 585.00], ["TopMetal1", 590.68, 765.00], ["TopMetal1", 590.68, 945.00],
  ["TopMetal1", 590.68, 1125.00], ["TopMetal1", 590.68, 1305.00], ["TopMetal1", 590.68, 1485.00],
  ["TopMetal1", 666.28, 45.00], ["TopMetal1", 666.28, 225.00], ["TopMetal1", 666.28, 405.00],
  ["TopMetal1", 666.28, 585.00], ["TopMetal1", 666.28, 765.00], ["TopMetal1", 666.28, 945.00],
  ["TopMetal1", 666.28, 1125.00], ["TopMetal1", 666.28, 1305.00], ["TopMetal1", 666.28, 1485.00],
  ["TopMetal1", 741.88, 45.00], ["TopMetal1", 741.88, 225.00], ["TopMetal1", 741.88, 405.00],
  ["TopMetal1", 741.88, 585.00], ["TopMetal1", 741.88, 765.00], ["TopMetal1", 741.88, 945.00],
  ["TopMetal1", 741.88, 1125.00], ["TopMetal1", 741.88, 1305.00], ["TopMetal1", 741.88, 1485.00],
  ["TopMetal1", 817.48, 45.00], ["TopMetal1", 817.48, 225.00], ["TopMetal1", 817.48, 405.00],
  ["TopMetal1", 817.48, 585.00], ["TopMetal1", 817.48, 765.00], ["TopMetal1", 817.48, 945.00],
  ["TopMetal1", 817.48, 1125.00], ["TopMetal1", 817.48, 1305.00], ["TopMetal1", 817.48, 1485.00],
  ["TopMetal1", 893.08, 45.00], ["TopMetal1", 893.08, 225.00], ["TopMetal1", 893.08, 405.00],
  ["TopMetal1", 893.08, 585.00], ["TopMetal1", 893.08, 765.00], ["TopMetal1", 893.08, 945.00],
  ["TopMetal1", 893.08, 1125.00], ["TopMetal1", 893.08, 1305.00], ["TopMetal1", 893.08, 1485.00],
  ["TopMetal1", 968.68, 45.00], ["TopMetal1", 968.68, 225.00], ["TopMetal1", 968.68, 405.00],
  ["TopMetal1", 968.68, 585.00], ["TopMetal1", 968.68, 765.00], ["TopMetal1", 968.68, 945.00],
  ["TopMetal1", 968.68, 1125.00], ["TopMetal1", 968.68, 1305.00], ["TopMetal1", 968.68, 1485.00],
  ["TopMetal1", 1044.28, 45.00], ["TopMetal1", 1044.28, 225.00], ["TopMetal1", 1044.28, 405.00],
  ["TopMetal1", 1044.28, 585.00], ["TopMetal1", 1044.28, 765.00], ["TopMetal1", 1044.28, 945.00],
  ["TopMetal1", 1044.28, 1125.00], ["TopMetal1", 1044.28, 1305.00], ["TopMetal1", 1044.28, 1485.00],
  ["TopMetal1", 1119.88, 45.00], ["TopMetal1", 1119.88, 225.00], ["TopMetal1", 1119.88, 405.00],
  ["TopMetal1", 1119.88, 585.00], ["TopMetal1", 1119.88, 765.00], ["TopMetal1", 1119.88, 945.00],
  ["TopMetal1", 1119.88, 1125.00], ["TopMetal1", 1119.88, 1305.00], ["TopMetal1", 1119.88, 1485.00],
  ["TopMetal1", 1195.48, 45.00], ["TopMetal1", 1195.48, 225.00], ["TopMetal1", 1195.48, 405.00],
  ["TopMetal1", 1195.48, 585.00], ["TopMetal1", 1195.48, 765.00], ["TopMetal1", 1195.48, 945.00],
  ["TopMetal1", 1195.48, 1125.00], ["TopMetal1", 1195.48, 1305.00], ["TopMetal1", 1195.48, 1485.00],
  ["TopMetal1", 1271.08, 45.00], ["TopMetal1", 1271.08, 225.00], ["TopMetal1", 1271.08, 405.00],
  ["TopMetal1", 1271.08, 585.00], ["TopMetal1", 1271.08, 765.00], ["TopMetal1", 1271.08, 945.00],
  ["TopMetal1", 1271.08, 1125.00], ["TopMetal1", 1271.08, 1305.00], ["TopMetal1", 1271.08, 1485.00],
  ["TopMetal1", 1346.68, 45.00], ["TopMetal1", 1346.68, 225.00], ["TopMetal1", 1346.68, 405.00],
  ["TopMetal1", 1346.68, 585.00], ["TopMetal1", 1346.68, 765.00], ["TopMetal1", 1346.68, 945.00],
  ["TopMetal1", 1346.68, 1125.00], ["TopMetal1", 1346.68, 1305.00], ["TopMetal1", 1346.68, 1485.00],
  ["TopMetal1", 1422.28, 45.00], ["TopMetal1", 1422.28, 225.00], ["TopMetal1", 1422.28, 405.00],
  ["TopMetal1", 1422.28, 585.00], ["TopMetal1", 1422.28, 765.00], ["TopMetal1", 1422.28, 945.00],
  ["TopMetal1", 1422.28, 1125.00], ["TopMetal1", 1422.28, 1305.00], ["TopMetal1", 1422.28, 1485.00],
  ["TopMetal1", 1497.88, 45.00], ["TopMetal1", 1497.88, 225.00], ["TopMetal1", 1497.88, 405.00],
  ["TopMetal1", 1497.88, 585.00], ["TopMetal1", 1497.88, 765.00], ["TopMetal1", 1497.88, 945.00],
  ["TopMetal1", 1497.88, 1125.00], ["TopMetal1", 1497.88, 1305.00], ["TopMetal1", 1497.88, 1485.00],
  ["TopMetal1", 1573.48, 45.00], ["TopMetal1", 1573.48, 225.00], ["TopMetal1", 1573.48, 405.00],
  ["TopMetal1", 1573.48, 585.00], ["TopMetal1", 1573.48, 765.00], ["TopMetal1", 1573.48, 945.00],
  ["TopMetal1", 1573.48, 1125.00], ["TopMetal1", 1573.48, 1305.00], ["TopMetal1", 1573.48, 1485.00],
  ["TopMetal1", 1649.08, 45.00], ["TopMetal1", 1649.08, 225.00], ["TopMetal1", 1649.08, 405.00],
  ["TopMetal1", 1649.08, 585.00], ["TopMetal1", 1649.08, 765.00], ["TopMetal1", 1649.08, 945.00],
  ["TopMetal1", 1649.08, 1125.00], ["TopMetal1", 1649.08, 1305.00], ["TopMetal1", 1649.08, 1485.00],
  ["TopMetal1", 1724.68, 45.00], ["TopMetal1", 1724.68, 225.00], ["TopMetal1", 1724.68, 405.00],
  ["TopMetal1", 1724.68, 585.00], ["TopMetal1", 1724.68, 765.00], ["TopMetal1", 1724.68, 945.00],
  ["TopMetal1", 1724.68, 1125.00], ["TopMetal1", 1724.68, 1305.00], ["TopMetal1", 1724.68, 1485.00],
  ["TopMetal1", 1800.28, 45.00], ["TopMetal1", 1800.28, 225.00], ["TopMetal1", 1800.28, 405.00],
  ["TopMetal1", 1800.28, 585.00], ["TopMetal1", 1800.28, 765.00], ["TopMetal1", 1800.28, 945.00],
  ["TopMetal1", 1800.28, 1125.00], ["TopMetal1", 1800.28, 1305.00], ["TopMetal1", 1800.28, 1485.00],
  ["TopMetal1", 1875.88, 45.00], ["TopMetal1", 1875.88, 225.00], ["TopMetal1", 1875.88, 405.00],
  ["TopMetal1", 1875.88, 585.00], ["TopMetal1", 1875.88, 765.00], ["TopMetal1", 1875.88, 945.00],
  ["TopMetal1", 1875.88, 1125.00], ["TopMetal1", 1875.88, 1305.00], ["TopMetal1", 1875.88, 1485.00],
  ["TopMetal1", 1951.48, 45.00], ["TopMetal1", 1951.48, 225.00], ["TopMetal1", 1951.48, 405.00],
  ["TopMetal1", 1951.48, 585.00], ["TopMetal1", 1951.48, 765.00], ["TopMetal1", 1951.48, 945.00],
  ["TopMetal1", 1951.48, 1125.00], ["TopMetal1", 1951.48, 1305.00], ["TopMetal1", 1951.48, 1485.00],
  ["TopMetal1", 2027.08, 45.00], ["TopMetal1", 2027.08, 225.00], ["TopMetal1", 2027.08, 405.00],
  ["TopMetal1", 2027.08, 585.00], ["TopMetal1", 2027.08, 765.00], ["TopMetal1", 2027.08, 945.00],
  ["TopMetal1", 2027.08, 1125.00], ["TopMetal1", 2027.08, 1305.00], ["TopMetal1", 2027.08, 1485.00],
  ["TopMetal1", 2102.68, 45.00], ["TopMetal1", 2102.68, 225.00], ["TopMetal1", 2102.68, 405.00],
  ["TopMetal1", 2102.68, 585.00], ["TopMetal1", 2102.68, 765.00], ["TopMetal1", 2102.68, 945.00],
  ["TopMetal1", 2102.68, 1125.00], ["TopMetal1", 2102.68, 1305.00], ["TopMetal1", 2102.68, 1485.00],
  ["TopMetal1", 2178.28, 45.00], ["TopMetal1", 2178.28, 225.00], ["TopMetal1", 2178.28, 405.00],
  ["TopMetal1", 2178.28, 585.00], ["TopMetal1", 2178.28, 765.00], ["TopMetal1", 2178.28, 945.00],
  ["TopMetal1", 2178.28, 1125.00], ["TopMetal1", 2178.28, 1305.00], ["TopMetal1", 2178.28, 1485.00],
  ["TopMetal1", 2253.88, 45.00], ["TopMetal1", 2253.88, 225.00], ["TopMetal1", 2253.88, 405.00],
  ["TopMetal1", 2253.88, 585.00], ["TopMetal1", 2253.88, 765.00], ["TopMetal1", 2253.88, 945.00],
  ["TopMetal1", 2253.88, 1125.00], ["TopMetal1", 2253.88, 1305.00], ["TopMetal1", 2253.88, 1485.00],
  ["TopMetal1", 2329.48, 45.00], ["TopMetal1", 2329.48, 225.00], ["TopMetal1", 2329.48, 405.00],
  ["TopMetal1", 2329.48, 585.00], ["TopMetal1", 2329.48, 765.00], ["TopMetal1", 2329.48, 945.00],
  ["TopMetal1", 2329.48, 1125.00], ["TopMetal1", 2329.48, 1305.00], ["TopMetal1", 2329.48, 1485.00],
  ["TopMetal1", 2405.08, 45.00], ["TopMetal1", 2405.08, 225.00], ["TopMetal1", 2405.08, 405.00],
  ["TopMetal1", 2405.08, 585.00], ["TopMetal1", 2405.08, 765.00], ["TopMetal1", 2405.08, 945.00],
  ["TopMetal1", 2405.08, 1125.00], ["TopMetal1", 2405.08, 1305.00], ["TopMetal1", 2405.08, 1485.00],
  ["TopMetal1", 2480.68, 45.00], ["TopMetal1", 2480.68, 225.00], ["TopMetal1", 2480.68, 405.00],
  ["TopMetal1", 2480.68, 585.00], ["TopMetal1", 2480.68, 765.00], ["TopMetal1", 2480.68, 945.00],
  ["TopMetal1", 2480.68, 1125.00], ["TopMetal1", 2480.68, 1305.00], ["TopMetal1", 2480.68, 1485.00],
]
sources.VSS = [
  ["TopMetal1", 23.68, 135.00], ["TopMetal1", 23.68, 315.00], ["TopMetal1", 23.68, 495.00],
  ["TopMetal1", 23.68, 675.00], ["TopMetal1", 23.68, 855.00], ["TopMetal1", 23.68, 1035.00],
  ["TopMetal1", 23.68, 1215.00], ["TopMetal1", 23.68, 1395.00], ["TopMetal1", 99.28, 135.00],
  ["TopMetal1", 99.28, 315.00], ["TopMetal1", 99.28, 495.00], ["TopMetal1", 99.28, 675.00],
  ["TopMetal1", 99.28, 855.00], ["TopMetal1", 99.28, 1035.00], ["TopMetal1", 99.28, 1215.00],
  ["TopMetal1", 99.28, 1395.00], ["TopMetal1", 174.88, 135.00], ["TopMetal1", 174.88, 315.00],
  ["TopMetal1", 174.88, 495.00], ["TopMetal1", 174.88, 675.00], ["TopMetal1", 174.88, 855.00],
  ["TopMetal1", 174.88, 1035.00], ["TopMetal1", 174.88, 1215.00], ["TopMetal1", 174.88, 1395.00],
  ["TopMetal1", 250.48, 135.00], ["TopMetal1", 250.48, 315.00], ["TopMetal1", 250.48, 495.00],
  ["TopMetal1", 250.48, 675.00], ["TopMetal1", 250.48, 855.00], ["TopMetal1", 250.48, 1035.00],
  ["TopMetal1", 250.48, 1215.00], ["TopMetal1", 250.48, 1395.00], ["TopMetal1", 326.08, 135.00],
  ["TopMetal1", 326.08, 315.00], ["TopMetal1", 326.08, 495.00], ["TopMetal1", 326.08, 675.00],
  ["TopMetal1", 326.08, 855.00], ["TopMetal1", 326.08, 1035.00], ["TopMetal1", 326.08, 1215.00],
  ["TopMetal1", 326.08, 1395.00], ["TopMetal1", 401.68, 135.00], ["TopMetal1", 401.68, 315.00],
  ["TopMetal1", 401.68, 495.00], ["TopMetal1", 401.68, 675.00], ["TopMetal1", 401.68, 855.00],
  ["TopMetal1", 401.68, 1035.00], ["TopMetal1", 401.68, 1215.00], ["TopMetal1", 401.68, 1395.00],
  ["TopMetal1", 477.28, 135.00], ["TopMetal1", 477.28, 315.00], ["TopMetal1", 477.28, 495.00],
  ["TopMetal1", 477.28, 675.00], ["TopMetal1", 477.28, 855.00], ["TopMetal1", 477.28, 1035.00],
  ["TopMetal1", 477.28, 1215.00], ["TopMetal1", 477.28, 1395.00], ["TopMetal1", 552.88, 135.00],
  ["TopMetal1", 552.88, 315.00], ["TopMetal1", 552.88, 495.00], ["TopMetal1", 552.88, 675.00],
  ["TopMetal1", 552.88, 855.00], ["TopMetal1", 552.88, 1035.00], ["TopMetal1", 552.88, 1215.00],
  ["TopMetal1", 552.88, 1395.00], ["TopMetal1", 628.48, 135.00], ["TopMetal1", 628.48, 315.00],
  ["TopMetal1", 628.48, 495.00], ["TopMetal1", 628.48, 675.00], ["TopMetal1", 628.48, 855.00],
  ["TopMetal1", 628.48, 1035.00], ["TopMetal1", 628.48, 1215.00], ["TopMetal1", 628.48, 1395.00],
  ["TopMetal1", 704.08, 135.00], ["TopMetal1", 704.08, 315.00], ["TopMetal1", 704.08, 495.00],
  ["TopMetal1", 704.08, 675.00], ["TopMetal1", 704.08, 855.00], ["TopMetal1", 704.08, 1035.00],
  ["TopMetal1", 704.08, 1215.00], ["TopMetal1", 704.08, 1395.00], ["TopMetal1", 779.68, 135.00],
  ["TopMetal1", 779.68, 315.00], ["TopMetal1", 779.68, 495.00], ["TopMetal1", 779.68, 675.00],
  ["TopMetal1", 779.68, 855.00], ["TopMetal1", 779.68, 1035.00], ["TopMetal1", 779.68, 1215.00],
  ["TopMetal1", 779.68, 1395.00], ["TopMetal1", 855.28, 135.00], ["TopMetal1", 855.28, 315.00],
  ["TopMetal1", 855.28, 495.00], ["TopMetal1", 855.28, 675.00], ["TopMetal1", 855.28, 855.00],
  ["TopMetal1", 855.28, 1035.00], ["TopMetal1", 855.28, 1215.00], ["TopMetal1", 855.28, 1395.00],
  ["TopMetal1", 930.88, 135.00], ["TopMetal1", 930.88, 315.00], ["TopMetal1", 930.88, 495.00],
  ["TopMetal1", 930.88, 675.00], ["TopMetal1", 930.88, 855.00], ["TopMetal1", 930.88, 1035.00],
  ["TopMetal1", 930.88, 1215.00], ["TopMetal1", 930.88, 1395.00], ["TopMetal1", 1006.48, 135.00],
  ["TopMetal1", 1006.48, 315.00], ["TopMetal1", 1006.48, 495.00], ["TopMetal1", 1006.48, 675.00],
  ["TopMetal1", 1006.48, 855.00], ["TopMetal1", 1006.48, 1035.00], ["TopMetal1", 1006.48, 1215.00],
  ["TopMetal1", 1006.48, 1395.00], ["TopMetal1", 1082.08, 135.00], ["TopMetal1", 1082.08, 315.00],
  ["TopMetal1", 1082.08, 495.00], ["TopMetal1", 1082.08, 675.00], ["TopMetal1", 1082.08, 855.00],
  ["TopMetal1", 1082.08, 1035.00], ["TopMetal1", 1082.08, 1215.00], ["TopMetal1", 1082.08, 1395.00],
  ["TopMetal1", 1157.68, 135.00], ["TopMetal1", 1157.68, 315.00], ["TopMetal1", 1157.68, 495.00],
  ["TopMetal1", 1157.68, 675.00], ["TopMetal1", 1157.68, 855.00], ["TopMetal1", 1157.68, 1035.00],
  ["TopMetal1", 1157.68, 1215.00], ["TopMetal1", 1157.68, 1395.00], ["TopMetal1", 1233.28, 135.00],
  ["TopMetal1", 1233.28, 315.00], ["TopMetal1", 1233.28, 495.00], ["TopMetal1", 1233.28, 675.00],
  ["TopMetal1", 1233.28, 855.00], ["TopMetal1", 1233.28, 1035.00], ["TopMetal1", 1233.28, 1215.00],
  ["TopMetal1", 1233.28, 1395.00], ["TopMetal1", 1308.88, 135.00], ["TopMetal1", 1308.88, 315.00],
  ["TopMetal1", 1308.88, 495.00], ["TopMetal1", 1308.88, 675.00], ["TopMetal1", 1308.88, 855.00],
  ["TopMetal1", 1308.88, 1035.00], ["TopMetal1", 1308.88, 1215.00], ["TopMetal1", 1308.88, 1395.00],
  ["TopMetal1", 1384.48, 135.00], ["TopMetal1", 1384.48, 315.00], ["TopMetal1", 1384.48, 495.00],
  ["TopMetal1", 1384.48, 675.00], ["TopMetal1", 1384.48, 855.00], ["TopMetal1", 1384.48, 1035.00],
  ["TopMetal1", 1384.48, 1215.00], ["TopMetal1", 1384.48, 1395.00], ["TopMetal1", 1460.08, 135.00],
  ["TopMetal1", 1460.08, 315.00], ["TopMetal1", 1460.08, 495.00], ["TopMetal1", 1460.08, 675.00],
  ["TopMetal1", 1460.08, 855.00], ["TopMetal1", 1460.08, 1035.00], ["TopMetal1", 1460.08, 1215.00],
  ["TopMetal1", 1460.08, 1395.00], ["TopMetal1", 1535.68, 135.00], ["TopMetal1", 1535.68, 315.00],
  ["TopMetal1", 1535.68, 495.00], ["TopMetal1", 1535.68, 675.00], ["TopMetal1", 1535.68, 855.00],
  ["TopMetal1", 1535.68, 1035.00], ["TopMetal1", 1535.68, 1215.00], ["TopMetal1", 1535.68, 1395.00],
  ["TopMetal1", 1611.28, 135.00], ["TopMetal1", 1611.28, 315.00], ["TopMetal1", 1611.28, 495.00],
  ["TopMetal1", 1611.28, 675.00], ["TopMetal1", 1611.28, 855.00], ["TopMetal1", 1611.28, 1035.00],
  ["TopMetal1", 1611.28, 1215.00], ["TopMetal1", 1611.28, 1395.00], ["TopMetal1", 1686.88, 135.00],
  ["TopMetal1", 1686.88, 315.00], ["TopMetal1", 1686.88, 495.00], ["TopMetal1", 1686.88, 675.00],
  ["TopMetal1", 1686.88, 855.00], ["TopMetal1", 1686.88, 1035.00], ["TopMetal1", 1686.88, 1215.00],
  ["TopMetal1", 1686.88, 1395.00], ["TopMetal1", 1762.48, 135.00], ["TopMetal1", 1762.48, 315.00],
  ["TopMetal1", 1762.48, 495.00], ["TopMetal1", 1762.48, 675.00], ["TopMetal1", 1762.48, 855.00],
  ["TopMetal1", 1762.48, 1035.00], ["TopMetal1", 1762.48, 1215.00], ["TopMetal1", 1762.48, 1395.00],
  ["TopMetal1", 1838.08, 135.00], ["TopMetal1", 1838.08, 315.00], ["TopMetal1", 1838.08, 495.00],
  ["TopMetal1", 1838.08, 675.00], ["TopMetal1", 1838.08, 855.00], ["TopMetal1", 1838.08, 1035.00],
  ["TopMetal1", 1838.08, 1215.00], ["TopMetal1", 1838.08, 1395.00], ["TopMetal1", 1913.68, 135.00],
  ["TopMetal1", 1913.68, 315.00], ["TopMetal1", 1913.68, 495.00], ["TopMetal1", 1913.68, 675.00],
  ["TopMetal1", 1913.68, 855.00], ["TopMetal1", 1913.68, 1035.00], ["TopMetal1", 1913.68, 1215.00],
  ["TopMetal1", 1913.68, 1395.00], ["TopMetal1", 1989.28, 135.00], ["TopMetal1", 1989.28, 315.00],
  ["TopMetal1", 1989.28, 495.00], ["TopMetal1", 1989.28, 675.00], ["TopMetal1", 1989.28, 855.00],
  ["TopMetal1", 1989.28, 1035.00], ["TopMetal1", 1989.28, 1215.00], ["TopMetal1", 1989.28, 1395.00],
  ["TopMetal1", 2064.88, 135.00], ["TopMetal1", 2064.88, 315.00], ["TopMetal1", 2064.88, 495.00],
  ["TopMetal1", 2064.88, 675.00], ["TopMetal1", 2064.88, 855.00], ["TopMetal1", 2064.88, 1035.00],
  ["TopMetal1", 2064.88, 1215.00], ["TopMetal1", 2064.88, 1395.00], ["TopMetal1", 2140.48, 135.00],
  ["TopMetal1", 2140.48, 315.00], ["TopMetal1", 2140.48, 495.00], ["TopMetal1", 2140.48, 675.00],
  ["TopMetal1", 2140.48, 855.00], ["TopMetal1", 2140.48, 1035.00], ["TopMetal1", 2140.48, 1215.00],
  ["TopMetal1", 2140.48, 1395.00], ["TopMetal1", 2216.08, 135.00], ["TopMetal1", 2216.08, 315.00],
  ["TopMetal1", 2216.08, 495.00], ["TopMetal1", 2216.08, 675.00], ["TopMetal1", 2216.08, 855.00],
  ["TopMetal1", 2216.08, 1035.00], ["TopMetal1", 2216.08, 1215.00], ["TopMetal1", 2216.08, 1395.00],
  ["TopMetal1", 2291.68, 135.00], ["TopMetal1", 2291.68, 315.00], ["TopMetal1", 2291.68, 495.00],
  ["TopMetal1", 2291.68, 675.00], ["TopMetal1", 2291.68, 855.00], ["TopMetal1", 2291.68, 1035.00],
  ["TopMetal1", 2291.68, 1215.00], ["TopMetal1", 2291.68, 1395.00], ["TopMetal1", 2367.28, 135.00],
  ["TopMetal1", 2367.28, 315.00], ["TopMetal1", 2367.28, 495.00], ["TopMetal1", 2367.28, 675.00],
  ["TopMetal1", 2367.28, 855.00], ["TopMetal1", 2367.28, 1035.00], ["TopMetal1", 2367.28, 1215.00],
  ["TopMetal1", 2367.28, 1395.00], ["TopMetal1", 2442.88, 135.00], ["TopMetal1", 2442.88, 315.00],
  ["TopMetal1", 2442.88, 495.00], ["TopMetal1", 2442.88, 675.00], ["TopMetal1", 2442.88, 855.00],
  ["TopMetal1", 2442.88, 1035.00], ["TopMetal1", 2442.88, 1215.00], ["TopMetal1", 2442.88, 1395.00],
]
