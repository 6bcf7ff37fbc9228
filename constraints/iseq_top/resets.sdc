# ============================================================================
# resets.sdc : asynchronous reset inputs
# ============================================================================

# rst_n and presetn set the reset synchronizers at any phase of their clocks,
# and their release is synchronized. Each path is therefore bounded to one
# period of the fastest clock that the synchronizers run on, with no hold.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $reset_bound
set_false_path -hold -from [get_ports {rst_n presetn}]
