# ============================================================================
# func.sdc : top-level functional mode
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/core_clocks.sdc
source $constraints/test_clock.sdc
source $constraints/derates.sdc
source $constraints/slice_view_derates.sdc

# Scan is off, and every group multiplexer selects clk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# mbist_mode rises and falls while the core runs, asynchronously to clk,
# and reaches only the first stage of u_mbist_mode_sync. Like the resets it
# is bounded to a core period from the pin, without a hold check.
set_max_delay -ignore_clock_latency -from [get_ports mbist_mode] 888.89
set_false_path -hold -from [get_ports mbist_mode]

source $constraints/boundary.sdc
source $constraints/core_ports.sdc
source $constraints/crossings.sdc

source $constraints/scan_in_apb.sdc
source $constraints/lockup_mission.sdc

set reset_bound 888.89
source $constraints/resets.sdc
