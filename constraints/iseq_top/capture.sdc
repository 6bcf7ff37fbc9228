# ============================================================================
# capture.sdc : top-level scan capture mode
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/test_clock.sdc
source $constraints/capture_clock.sdc
source $constraints/derates.sdc
source $constraints/slice_view_derates.sdc

# Scan capture with memory BIST off. clk and pclk stop at the group
# multiplexers and are not defined here. scan_enable stays free, because
# it reaches only its synchronizer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

# The sequencer holds every group multiplexer on the capture clock through
# the whole of scan capture, from registers that case analysis cannot follow.
set_case_analysis 0 [get_pins u_test_control.u_group*_mux.u_cell/B2]
set_case_analysis 1 [get_pins u_test_control.u_group*_mux.u_cell/C2]

source $constraints/boundary.sdc

set group_clocks {capture_clk capture_clk capture_clk capture_clk}
source $constraints/test_ports.sdc
source $constraints/scan_enable.sdc

set reset_bound 5000.0
source $constraints/resets.sdc
