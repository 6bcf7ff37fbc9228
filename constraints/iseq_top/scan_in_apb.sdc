# ============================================================================
# scan_in_apb.sdc : scan_in into the APB registers in functional modes
# ============================================================================

# scan_in reaches the APB registers only at their scan inputs, which
# capture only with a group scan enable high, and that needs test_mode high,
# which stops pclk at the APB multiplexer. That crossing is bounded by one
# pclk period instead of the core period. The synthesized netlist has no
# scan inputs yet, and so neither the path nor the bound.
if {[llength [get_pins -quiet u_apb_bridge.*/SI]] > 0} {
    set_max_delay -ignore_clock_latency -from [get_ports scan_in] -to [get_clocks pclk] 10000.0
}
