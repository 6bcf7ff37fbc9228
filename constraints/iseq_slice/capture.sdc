# ============================================================================
# capture.sdc : slice scan capture mode
# ============================================================================

set constraints [file dirname [info script]]

set clk_period            5000.0
set clk_setup_uncertainty 150.0
source $constraints/clock.sdc

# Scan capture on the common capture clock, with the SRAM clocks stopped
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source $constraints/ports.sdc
