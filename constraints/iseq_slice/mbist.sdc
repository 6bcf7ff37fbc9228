# ============================================================================
# mbist.sdc : slice memory BIST mode
# ============================================================================

set constraints [file dirname [info script]]

set clk_period            888.89
set clk_setup_uncertainty 26.7
source $constraints/clock.sdc

# Scan is off, as in functional mode. The slice registers bist_mode at its
# edge, so memory BIST sets no pin that case analysis could follow.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source $constraints/ports.sdc
