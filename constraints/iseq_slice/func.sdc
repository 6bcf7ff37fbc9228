# ============================================================================
# func.sdc : slice functional mode
# ============================================================================

set constraints [file dirname [info script]]

set clk_period            888.89
set clk_setup_uncertainty 26.7
source $constraints/clock.sdc

# Scan is off, as the top's mode pins set it
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source $constraints/ports.sdc
