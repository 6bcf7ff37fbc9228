# ============================================================================
# capture_clock.sdc : common capture clock from the test clock
# ============================================================================

# The capture clock follows the divider through a buffer of its own, for the
# same reason as the shift clocks.
create_generated_clock -name capture_clk -source [get_ports test_clk] -edges {1 3 5} [get_pins u_test_control.u_capture_clk_buffer.u_cell/Y]

set_clock_uncertainty -setup 150.0 [get_clocks capture_clk]
set_clock_uncertainty -hold  10.0  [get_clocks capture_clk]
