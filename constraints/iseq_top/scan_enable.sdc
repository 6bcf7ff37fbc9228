# ============================================================================
# scan_enable.sdc : group scan enable from the scan sequencer
# ============================================================================

# The sequencer changes the groups' scan enable only while every group gate
# is closed, at least one and a half test_clk cycles after the last group
# edge and three cycles before the next one. Its hold is therefore checked
# against the edge one test_clk cycle earlier than the one the timer pairs
# it with, which still leaves half a cycle unclaimed. The spacing is
# asserted in simulation by make check-scan-enable-spacing.
set_multicycle_path -hold 1 -start -from [get_pins u_test_control.u_sequencer.scan_enable_internal*/CLK]
