# ============================================================================
# shift.sdc : top-level scan shift mode
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/test_clock.sdc
source $constraints/shift_clocks.sdc
source $constraints/derates.sdc
source $constraints/slice_view_derates.sdc

# Scan shift with memory BIST off. clk and pclk stop at the group
# multiplexers and are not defined here. scan_enable stays free, because
# it reaches only its synchronizer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

# The sequencer holds every group multiplexer on its shift clock through the
# whole of scan shift, from registers that case analysis cannot follow.
set_case_analysis 1 [get_pins u_test_control.u_group*_mux.u_cell/B2]
set_case_analysis 0 [get_pins u_test_control.u_group*_mux.u_cell/C2]

source $constraints/boundary.sdc

set group_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
source $constraints/test_ports.sdc
source $constraints/scan_enable.sdc

set reset_bound 5000.0
source $constraints/resets.sdc
