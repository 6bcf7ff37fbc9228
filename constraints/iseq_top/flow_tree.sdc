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

# Capture clock
# In scan capture every group multiplexer passes the capture clock, and the
# APB registers take it through group 0's tree, so the APB end and the core
# end of the bridge meet on one clock. In the functional modes the two ends
# run on pclk and clk and are never timed against each other, so repair saw
# none of T12's capture hold misses (-101.3 ps at SS on 31 endpoints). The
# capture clock joins here, apart from every clock that the multiplexers
# select instead of it.
source $constraints/capture_clock.sdc
set_propagated_clock [get_clocks capture_clk]
foreach other {clk pclk shift_clk*} {
    set_false_path -from [get_clocks capture_clk] -to [get_clocks $other]
    set_false_path -from [get_clocks $other] -to [get_clocks capture_clk]
}

# scan_in
# In scan shift the tester times scan_in on group 0's shift clock, which the
# functional budget does not name, so repair never saw T12's -49.7 ps into
# the APB registers' scan inputs. Sign-off counts the port from the register
# nearest its clock's mean, and T12 missed scan_in's hold on clk by 15.1 ps
# where the flow had left 5 ps, so the flow asks 25 ps more of scan_in's hold
# on both clocks. Its setup budgets stand.
set scan_in_hold_margin 25.0
set_input_delay {*}$core_clock -min [expr {-$scan_in_hold_margin}] [get_ports scan_in]
set shift_clock0 [at_mean_arrival shift_clk0]
set_input_delay {*}$shift_clock0 -max 2000.0 -add_delay [get_ports scan_in]
set_input_delay {*}$shift_clock0 -min [expr {-$scan_in_hold_margin}] -add_delay [get_ports scan_in]

source $constraints/scan_enable.sdc
