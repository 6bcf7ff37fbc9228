# ============================================================================
# mbist.sdc : top-level memory BIST mode
# ============================================================================

set constraints [file dirname [info script]]

source $constraints/core_clocks.sdc
source $constraints/test_clock.sdc
source $constraints/derates.sdc

# Memory BIST runs on clk, and every group multiplexer selects it
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 1 [get_ports mbist_mode]

source $constraints/boundary.sdc
source $constraints/core_ports.sdc
source $constraints/crossings.sdc

# scan_in reaches the APB registers only at their scan inputs, which
# capture only with a group scan enable high, and that needs test_mode high,
# which stops pclk at the APB multiplexer. That crossing is bounded by one
# pclk period instead of the core period. The synthesized netlist has no
# scan inputs yet, and so neither the path nor the bound.
if {[llength [get_pins -quiet u_apb_bridge.*/SI]] > 0} {
    set_max_delay -ignore_clock_latency -from [get_ports scan_in] -to [get_clocks pclk] 10000.0
}

set reset_bound 888.89
source $constraints/resets.sdc
