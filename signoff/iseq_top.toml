# ============================================================================
# iseq_top.toml : sign-off configuration of the Soria-ISEQ top level
# ============================================================================

include = "signoff/iseq_top.limits.toml"
design  = "designs/iseq_top.json"

# ============================================================================
# Function
# ============================================================================

[[macro]]
name = "fakeram_256x64"

# The slice partition, hardened once and placed eight times. Its views come
# from the slice's own flow; until it is routed they are written from its
# placed database.
[[macro]]
name = "iseq_slice"
lef  = "build/iseq_slice_views/iseq_slice.lef"
lib  = { slow = "build/iseq_slice_views/iseq_slice_slow.lib", typical = "build/iseq_slice_views/iseq_slice_typical.lib", fast = "build/iseq_slice_views/iseq_slice_fast.lib" }

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_enable = 0, test_mode = 0 }
stage  = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties scan_out low"

# The workload run loads every memory before it streams, so power is taken
# over the sustained peak alone.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ============================================================================
# Timing
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/iseq_top/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/iseq_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iseq_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/iseq_top/capture.sdc"]

# In the functional modes scan_in meets group 0's first scan flops on clk.
# It sits beside the load stream on the west edge and takes its budget.
[[timing.port]]
name     = ["scan_in"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.445]

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request_toggle", "u_apb_bridge.acknowledge_toggle"]
reason = "the APB handshake toggles cross into the other domain through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_address", "u_apb_bridge.held_write", "u_apb_bridge.held_write_data", "u_apb_bridge.held_strobe", "u_apb_bridge.response_data", "u_apb_bridge.response_error"]
reason = "request and response words are held until the synchronized toggle that qualifies them has crossed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.apb_release_q"]
reason = "the APB end reports its release from reset to the core end through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "both resets assert their synchronizers at once and are released through them"

[[crossing]]
scheme = "synchroniser"
from   = ["scan_enable"]
reason = "scan_enable enters the test clock domain through a two-flop synchronizer ahead of the sequencer"

[[crossing]]
scheme = "static"
from   = ["test_mode", "mbist_mode"]
reason = "the mode pins are set before the core runs and do not change while it runs"
