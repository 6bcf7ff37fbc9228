# ============================================================================
# iseq_top.toml : sign-off configuration of the Soria-ISEQ top level
# ============================================================================

# The bump feed points and the power workload are chosen by variables, so
# that each parity of the checkerboard and the shift workload run as
# variants of this configuration (-D parity=odd, -D workload=shift).
include = ["signoff/iseq_top.limits.toml", "signoff/iseq_top_bumps_$parity.toml",
           "signoff/iseq_top_power_$workload.toml"]
design  = "designs/iseq_top.json"

# The top's runs read eight slices' views over 190,000 cells, so every
# tool gets three times its usual time.
patience = 3

[vars]
parity   = "even"
workload = "peak"

# The bump feed points are written from the top's grid by make top-bumps.
[[rebuilt]]
committed = "signoff/iseq_top_bumps_*.toml"
built     = "build/iseq_top/iseq_top_bumps_*.toml"

[files]
synth = "build/iseq_top/1_synth.v"
odb   = "build/iseq_top/9_final.odb"
gds   = "build/iseq_top/9_final.gds"

# ============================================================================
# Function
# ============================================================================

[[macro]]
name = "fakeram_256x64"

# The slice partition, hardened once and placed eight times, with the
# views and sign-off run of the routed slice
[[macro]]
name   = "iseq_slice"
lef    = "build/iseq_slice_views/iseq_slice.lef"
gds    = "build/iseq_slice/9_final.gds"
lib    = { slow = "build/iseq_slice_views/iseq_slice_slow.lib", typical = "build/iseq_slice_views/iseq_slice_typical.lib", fast = "build/iseq_slice_views/iseq_slice_fast.lib" }
report = "build/iseq_slice/signoff/report.json"

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_enable = 0, test_mode = 0 }
stage  = "layout"
reason = "scan chains are stitched after global placement, so the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["u_lockup_group*"]
reason = "lockup latches of the scan chains, one per chain at each shift group crossing"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "penable", "pprot[*]", "pstrb[2]", "pstrb[3]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-aligned and no writable field reaches bit 16; pprot is ignored and an access is taken from its setup phase, as the interface specification gives"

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
scheme = "synchroniser"
from   = ["mbist_mode"]
reason = "mbist_mode changes while the core runs and enters the clk domain through the two-flop synchronizer u_mbist_mode_sync"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode selects the test modes and does not change while a slice streams or a load record is in progress (interface specification, section 2.2)"
