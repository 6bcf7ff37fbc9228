# ============================================================================
# flow.sdc : slice constraints for placement, clock tree and routing
# ============================================================================

set constraints [file dirname [info script]]

# The flow also reads a copy of this file from its results folder
if {![file exists $constraints/clock.sdc]} {
    set constraints [file dirname $::env(SDC_FILE)]
}

set clk_period            888.89
set clk_setup_uncertainty 26.7
source $constraints/clock.sdc

# The mode pins stay free here, so that repair sees the scan and BIST paths
# at the core clock as well. Port delays follow the clock tree once it is
# built, and the flow sources this file again at that point.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $constraints/ports.sdc

# Scan enable
# The sign-off modes hold scan_enable by case analysis, and the top times
# it as the shift mode does: from the scan sequencer's test_clk edge to the
# next group edge, half a test_clk period (1,250 ps) later for groups 1 and
# 3, less the shift clocks' 150 ps setup uncertainty (specification, section
# 4.5). The slice keeps 45% of that window, as it does of the core period,
# rather than 45% of the core period, which made its 2,217 scan enable pins
# the flow's worst paths. The budget stays finite, because a slice left
# untimed here took 1.9 ns from the pin to its scan flops, and the top then
# missed that window by 772 ps.
set shift_window       1250.0
set shift_uncertainty  150.0
set scan_enable_budget [expr {0.45 * ($shift_window - $shift_uncertainty)}]
set_input_delay {*}$outside -max [expr {$clk_period - $clk_setup_uncertainty - $scan_enable_budget}] \
  [get_ports scan_enable]
