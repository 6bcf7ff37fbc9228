# ============================================================================
# shift_clocks.sdc : staggered shift clocks from the test clock
# ============================================================================

# The divider's registers toggle on test_clk, and each shift clock is defined
# on the buffer or inverter after its register, because the clock tree
# builder fails on a clock defined at a register's own output.
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 3 5} [get_pins u_test_control.u_shift_clk0_buffer.u_cell/Y]
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {2 4 6} [get_pins u_test_control.u_shift_clk1_buffer.u_cell/Y]
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {3 5 7} [get_pins u_test_control.u_shift_clk2_inverter.u_cell/Y]
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {4 6 8} [get_pins u_test_control.u_shift_clk3_inverter.u_cell/Y]

set_clock_uncertainty -setup 150.0 [get_clocks shift_clk*]
set_clock_uncertainty -hold  10.0  [get_clocks shift_clk*]
