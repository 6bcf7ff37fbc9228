# ============================================================================
# iseq_slice_power_peak.toml : slice power at the functional peak
# ============================================================================

# The workload run loads every memory before it streams, so power is taken
# over the sustained peak alone.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# The SRAM model leaks 0.13 mW, and the specification counts an idle SRAM
# as 0.3 mW, so each macro carries the remainder.
macro_mw.fakeram_256x64 = 0.17
