# ============================================================================
# test_ports.sdc : top-level port budgets in the scan modes
# ============================================================================

# The tester times every data port at 2.0 ns from the clock of the group
# whose registers meet it. The APB end and the first scan flops sit in
# group 0, the strobe register in group 1, and the loader and the last
# slice of every chain in group 3.
source /opt/signoff/sdc.tcl
set group0_clock [at_mean_arrival [lindex $group_clocks 0]]
set group1_clock [at_mean_arrival [lindex $group_clocks 1]]
set group2_clock [at_mean_arrival [lindex $group_clocks 2]]
set group3_clock [at_mean_arrival [lindex $group_clocks 3]]
set test_clock   [at_mean_arrival test_clk]
set tester_delay 2000.0

# Group 0
set group0_inputs  [get_ports {psel pwrite paddr penable pwdata pstrb pprot scan_in}]
set group0_outputs [get_ports {prdata pready pslverr inst0_data inst0_valid inst4_data inst4_valid}]
set_input_delay  {*}$group0_clock -max $tester_delay $group0_inputs
set_input_delay  {*}$group0_clock -min 0.0           $group0_inputs
set_output_delay {*}$group0_clock -max $tester_delay $group0_outputs
set_output_delay {*}$group0_clock -min 0.0           $group0_outputs

# Group 1
set group1_outputs [get_ports {inst1_data inst1_valid inst5_data inst5_valid}]
set_input_delay  {*}$group1_clock -max $tester_delay [get_ports cycle_start]
set_input_delay  {*}$group1_clock -min 0.0           [get_ports cycle_start]
set_output_delay {*}$group1_clock -max $tester_delay $group1_outputs
set_output_delay {*}$group1_clock -min 0.0           $group1_outputs

# Group 2
set group2_outputs [get_ports {inst2_data inst2_valid inst6_data inst6_valid}]
set_output_delay {*}$group2_clock -max $tester_delay $group2_outputs
set_output_delay {*}$group2_clock -min 0.0           $group2_outputs

# Group 3
set group3_outputs [get_ports {load_ready inst3_data inst3_valid inst7_data inst7_valid scan_out}]
set_input_delay  {*}$group3_clock -max $tester_delay [get_ports {load_valid load_data}]
set_input_delay  {*}$group3_clock -min 0.0           [get_ports {load_valid load_data}]
set_output_delay {*}$group3_clock -max $tester_delay $group3_outputs
set_output_delay {*}$group3_clock -min 0.0           $group3_outputs

# Test clock
# scan_enable passes a two-flop synchronizer into the sequencer, which
# switches the group clocks and scan enables only while every gate is
# closed, so the pin is free here and its value reaches no other register.
set_input_delay  {*}$test_clock -max $tester_delay [get_ports scan_enable]
set_input_delay  {*}$test_clock -min 0.0           [get_ports scan_enable]
set_output_delay {*}$test_clock -max $tester_delay [get_ports shift_phase]
set_output_delay {*}$test_clock -min 0.0           [get_ports shift_phase]
