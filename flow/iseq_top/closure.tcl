# ============================================================================
# closure.tcl : clock tree and global route settings of the top
# ============================================================================

# Clock tree
# As in the slice, clock wires are estimated with M5's values.
set clock_wire_layer     M5
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx12f_ASAP7_75t_L}
set group_muxes          {u_test_control.u_group0_mux.u_cell u_test_control.u_group1_mux.u_cell
                          u_test_control.u_group2_mux.u_cell u_test_control.u_group3_mux.u_cell}

# Group balance
# The tree builder gives each group its own tree, and the groups further
# east came out later. Clock buffers go between the faster groups'
# multiplexer and gates until every group is within the tolerance of the
# slowest.
set group_tolerance      8.0

# Slice clock
# The routed slice's own tree reaches its registers about 200 ps after its
# clock pin at SS, so each slice pin is driven that much ahead of the top's
# registers of its group. The placed slice's view carries no tree and gives
# a smaller figure.
set slice_insertion      200.0
set slice_clock_buffer   BUFx12f_ASAP7_75t_L
set slice_tap_reach      100.0
set slice_tap_tolerance  25.0

# Port registers stay within the larger of these of their clock's mean.
set port_skew_share      0.05
set port_skew_floor      30.0

# Repair margins
set setup_margin         10.0
set hold_margin          15.0
set hold_buffer_limit    0.10

# Global routing
set routing_adjustments {
  M2 0.30
  M3 0.15
  M4 0.10
  M5 0.10
  M6 0.10
  M7 0.10
}
