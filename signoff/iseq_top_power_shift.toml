# ============================================================================
# iseq_top_power_shift.toml : top power in scan shift
# ============================================================================

# Random chain data toggles half of the flops on each shift edge. Each slice
# copy still counts with its own functional-peak power, so the drop found
# here is an upper bound.
[power]
mode     = "shift"
workload = "test=shift"
from_ns  = "shift_window_start_ns"
to_ns    = "shift_window_end_ns"
