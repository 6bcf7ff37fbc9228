# ============================================================================
# crossings.sdc : APB handshake between pclk and the core clock
# ============================================================================

# clk and pclk come from unrelated sources. The groups keep their paths in
# the timer, so that the bounds below apply to them.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks pclk]

# The request and acknowledge toggles cross through two-flop synchronizers,
# and the request and response words are held until the toggle that
# qualifies them has crossed. Each path is bounded to one core period, and
# its hold is left to the handshake.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]  888.89
set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk] 888.89
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
