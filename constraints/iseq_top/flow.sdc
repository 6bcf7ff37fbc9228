# ============================================================================
# flow.sdc : top-level constraints for placement, clock tree and routing
# ============================================================================

set constraints [file dirname [info script]]

# The flow also reads a copy of this file from its results folder
if {![file exists $constraints/core_clocks.sdc]} {
    set constraints [file dirname $::env(SDC_FILE)]
}

# Clocks
# The shift clocks join once the tree is built, so that the tree builder
# meets one clock at each group multiplexer. The flow then sources this file
# again, and the port delays follow the tree.
source $constraints/core_clocks.sdc
source $constraints/test_clock.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    source $constraints/shift_clocks.sdc
    set_propagated_clock [all_clocks]
}
source $constraints/derates.sdc

# test_mode and scan_enable stay free, so that repair sees the scan paths at
# the core clock and, once the tree is built, across the shift groups. The
# multiplexers then pass clk or a test clock but never both, so the two
# families are never timed against each other.
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks -quiet {test_clk shift_clk*}]

# Group 0's clock reaches the APB end only in the scan modes, where sign-off
# times it on the test clocks. Here the APB end keeps pclk alone.
set_case_analysis 0 [get_pins u_test_control.u_apb_mux.u_cell/B2]

source $constraints/boundary.sdc
source $constraints/core_ports.sdc
source $constraints/crossings.sdc

set reset_bound 888.89
source $constraints/resets.sdc

# Test pins
# scan_out takes the west edge's core budget, and scan_enable and
# shift_phase the tester's on test_clk.
set core_clock [at_mean_arrival clk]
set test_clock [at_mean_arrival test_clk]

# The mode pins are static and every sign-off mode holds them by case
# analysis. Timed here at the core clock, test_mode reached every SE pin
# through the group scan enables within 445 ps and made repair chain their
# buffers, so the flow leaves their paths untimed.
set_input_delay  {*}$core_clock -max 445.0  [get_ports {test_mode mbist_mode}]
set_input_delay  {*}$core_clock -min 0.0    [get_ports {test_mode mbist_mode}]
set_false_path -from [get_ports {test_mode mbist_mode}]
set_output_delay {*}$core_clock -max 445.0  [get_ports scan_out]
set_output_delay {*}$core_clock -min 0.0    [get_ports scan_out]
set_input_delay  {*}$test_clock -max 2000.0 [get_ports scan_enable]
set_input_delay  {*}$test_clock -min 0.0    [get_ports scan_enable]
set_output_delay {*}$test_clock -max 2000.0 [get_ports shift_phase]
set_output_delay {*}$test_clock -min 0.0    [get_ports shift_phase]

# Scan paths once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    source $constraints/flow_tree.sdc
}
