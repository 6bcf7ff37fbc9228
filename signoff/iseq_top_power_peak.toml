# ============================================================================
# iseq_top_power_peak.toml : top power at the functional peak
# ============================================================================

# The workload run loads every memory before it streams, so power is taken
# over the sustained peak alone.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
