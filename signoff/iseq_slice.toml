# ============================================================================
# iseq_slice.toml : sign-off configuration of the Soria-ISEQ slice partition
# ============================================================================

include = "signoff/iseq_slice.limits.toml"
design  = "designs/iseq_slice.json"

[files]
synth = "build/iseq_slice/1_synth.v"
odb   = "build/iseq_slice/9_final.odb"
gds   = "build/iseq_slice/9_final.gds"

# ============================================================================
# Function
# ============================================================================

[[macro]]
name = "fakeram_256x64"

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
sdc  = ["constraints/iseq_slice/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/iseq_slice/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iseq_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/iseq_slice/capture.sdc"]

# The top drives the slice from LVT clock buffers, registers and repeaters,
# so the drivers are the LVT twins of the top's port drivers. The top's
# registers and wires take 55% of the period on every boundary path.
[[timing.port]]
name   = ["clk"]
driver = "BUFx4f_ASAP7_75t_L"

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5.0
