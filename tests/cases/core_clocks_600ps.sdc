# ============================================================================
# core_clocks_600ps.sdc : core clock tightened to 600 ps
# ============================================================================

# Stands in for constraints/iseq_top/core_clocks.sdc in a copy of the top's
# constraints. Flat timing must fail at this period.

create_clock -name clk  -period 600.0   [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 26.7  [get_clocks clk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  10.0  [get_clocks {clk pclk}]
