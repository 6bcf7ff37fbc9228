# ============================================================================
# shift_clocks_early_group.sdc : group 1 on group 0's shift edges
# ============================================================================

# Stands in for constraints/iseq_top/shift_clocks.sdc in a copy of the top's
# constraints. shift_clk1 rises with shift_clk0, 1.25 ns before its offset,
# which the shift-group offset check must report.

create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 3 5} [get_pins u_test_control.u_shift_clk0_buffer.u_cell/Y]
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {1 3 5} [get_pins u_test_control.u_shift_clk1_buffer.u_cell/Y]
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {3 5 7} [get_pins u_test_control.u_shift_clk2_inverter.u_cell/Y]
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {4 6 8} [get_pins u_test_control.u_shift_clk3_inverter.u_cell/Y]

set_clock_uncertainty -setup 150.0 [get_clocks shift_clk*]
set_clock_uncertainty -hold  10.0  [get_clocks shift_clk*]
