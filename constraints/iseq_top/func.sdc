# ============================================================================
# func.sdc : top-level functional mode
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/core_clocks.sdc
source $constraints/test_clock.sdc
source $constraints/derates.sdc
source $constraints/slice_view_derates.sdc

# Scan and memory BIST are off, and every group multiplexer selects clk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports mbist_mode]

source $constraints/boundary.sdc
source $constraints/core_ports.sdc
source $constraints/crossings.sdc

source $constraints/scan_in_apb.sdc
source $constraints/lockup_mission.sdc

set reset_bound 888.89
source $constraints/resets.sdc
