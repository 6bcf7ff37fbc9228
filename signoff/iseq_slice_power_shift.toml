# ============================================================================
# iseq_slice_power_shift.toml : slice power in scan shift
# ============================================================================

# Random chain data toggles half of the flops on each shift edge.
[power]
mode     = "shift"
workload = "test=shift"
from_ns  = "shift_window_start_ns"
to_ns    = "shift_window_end_ns"
macro_mw.fakeram_256x64 = 0.17
