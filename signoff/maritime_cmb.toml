# ============================================================================
# maritime_cmb.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/maritime_cmb.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/maritime_cmb.v"
def   = "build/finish/maritime_cmb.def"
gds   = "build/finish/maritime_cmb.gds"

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
