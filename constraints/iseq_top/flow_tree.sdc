# ============================================================================
# flow_tree.sdc : flow constraints of the scan paths after the tree
# ============================================================================

# APB registers in the test modes
# Once the tree is built the APB registers also take group 0's shift clock
# through the APB multiplexer, as they do in scan shift, so that repair sees
# their shift paths. clk never passes that input, since the group
# multiplexers select it only with test_mode low.
unset_case_analysis [get_pins u_test_control.u_apb_mux.u_cell/B2]
set_clock_sense -stop_propagation -clocks [get_clocks clk] [get_pins u_test_control.u_apb_mux.u_cell/B1]

# The APB multiplexer passes pclk or group 0's test clock, never both. A
# clock group would not serve here, because the timer honours only the
# first clock group command that names a clock, and for pclk that is the
# crossing's.
set_false_path -from [get_clocks pclk] -to [get_clocks {test_clk shift_clk*}]
set_false_path -from [get_clocks {test_clk shift_clk*}] -to [get_clocks pclk]

# Scan inputs capture only with a group scan enable high, which needs
# test_mode high, and test_mode high keeps clk out of every group
# multiplexer (group_scan_enable and select_functional in the test
# control). So the lockup latches never pass data on clk, scan_in never
# reaches a pclk register on clk, and scan_out, held low while test_mode is
# low, never carries a clk launch. The shift clocks alone time these paths,
# and scan_out takes the tester's budget on group 3's clock, whose slices
# end every chain. The exceptions name few pins, because every path tag that
# carries one spells out its pins, and a list of all scan inputs stalled the
# timer.
set_false_path -from [get_clocks clk] -through [get_pins u_lockup_group*/Q]
set_false_path -from [get_ports scan_in] -to [get_clocks pclk]
set_false_path -from [get_clocks clk] -to [get_ports scan_out]
set_output_delay -clock shift_clk3 -max 2000.0 -add_delay [get_ports scan_out]
set_output_delay -clock shift_clk3 -min 0.0    -add_delay [get_ports scan_out]

source $constraints/scan_enable.sdc
