# ============================================================================
# flow_eco.sdc : input budgets that the top's ECO stage adds to the flow's
# ============================================================================

# Read after flow.sdc, with the clock trees built.
#
# Sign-off counts each input from the register nearest its clock's mean
# arrival, with the 5% derates on the whole of that register's clock path.
# T13 missed hold by 11.9 ps at SS in func from cycle_start into the strobe
# register, where the flow had left 5 ps, so the ECO asks 25 ps more of
# every core and test input's hold, as flow_tree.sdc does of scan_in.
#
# In the test modes the tester times the data inputs on the clock of the
# group whose registers meet them (test_ports.sdc). The functional budgets
# name none of those clocks, so repair never saw T13's hold misses from psel
# into the APB registers (-29.1 ps at SS in capture, -22.0 ps in shift).
# Those budgets join here, on each group's shift clock and on the capture
# clock. Their setup budgets are the tester's.

source /opt/signoff/sdc.tcl
set input_hold_margin 25.0
set tester_delay      2000.0

set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -min [expr {-$input_hold_margin}] \
    [get_ports {load_valid load_data cycle_start scan_in}]

set capture_clock [at_mean_arrival capture_clk]
foreach {group inputs} {
    0 {psel pwrite paddr penable pwdata pstrb pprot scan_in}
    1 {cycle_start}
    3 {load_valid load_data}
} {
    foreach reference [list [at_mean_arrival shift_clk$group] $capture_clock] {
        set_input_delay {*}$reference -max $tester_delay -add_delay [get_ports $inputs]
        set_input_delay {*}$reference -min [expr {-$input_hold_margin}] -add_delay [get_ports $inputs]
    }
}
