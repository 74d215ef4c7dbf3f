# ============================================================================
# maritime_cmb.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/maritime_cmb.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# The build folder of the flow; make signoff passes its own.
[vars]
build = "build"

[files]
synth = "$build/synth/maritime_cmb.v"
def   = "$build/finish/maritime_cmb.def"
gds   = "$build/finish/maritime_cmb.gds"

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
