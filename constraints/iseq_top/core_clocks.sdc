# ============================================================================
# core_clocks.sdc : core and APB clocks of the functional modes
# ============================================================================

create_clock -name clk  -period 888.89  [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 26.7  [get_clocks clk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  10.0  [get_clocks {clk pclk}]
