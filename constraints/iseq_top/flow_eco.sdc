# ============================================================================
# flow_eco.sdc : input budgets that the top's ECO stage adds to the flow's
# ============================================================================

# Read after flow.sdc, with the clock trees built.
#
# In the test modes the tester times the data inputs on the clock of the
# group whose registers meet them (test_ports.sdc). The functional budgets
# name none of those clocks, so repair never saw T13's hold misses from psel
# into the APB registers (-29.1 ps at SS in capture, -22.0 ps in shift).
# Those budgets join here, on each group's shift clock and on the capture
# clock, with the hold budget of the tester and no margin: run T14 asked
# 25 ps more of every input and took 149 hold cells. Their setup budgets
# are the tester's.

source /opt/signoff/sdc.tcl
set tester_delay 2000.0

set capture_clock [at_mean_arrival capture_clk]
foreach {group inputs} {
    0 {psel pwrite paddr penable pwdata pstrb pprot scan_in}
    1 {cycle_start}
    3 {load_valid load_data}
} {
    foreach reference [list [at_mean_arrival shift_clk$group] $capture_clock] {
        set_input_delay {*}$reference -max $tester_delay -add_delay [get_ports $inputs]
        set_input_delay {*}$reference -min 0.0           -add_delay [get_ports $inputs]
    }
}
