# ============================================================================
# test_clock.sdc : test clock of the divider and sequencer
# ============================================================================

create_clock -name test_clk -period 2500.0 [get_ports test_clk]

set_clock_uncertainty -setup 75.0 [get_clocks test_clk]
set_clock_uncertainty -hold  10.0 [get_clocks test_clk]
