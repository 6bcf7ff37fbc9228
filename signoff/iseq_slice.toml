# ============================================================================
# iseq_slice.toml : sign-off configuration of the Soria-ISEQ slice partition
# ============================================================================

# The power workload is chosen by a variable, so that the shift workload
# runs as a variant of this configuration (-D workload=shift).
include = ["signoff/iseq_slice.limits.toml", "signoff/iseq_slice_power_$workload.toml"]
design  = "designs/iseq_slice.json"

[vars]
workload = "peak"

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
