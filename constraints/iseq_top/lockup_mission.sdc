# ============================================================================
# lockup_mission.sdc : scan paths out of the lockup latches in func and mbist
# ============================================================================

# Each lockup latch feeds only the scan input of the next group's first
# flop. With test_mode held low every group scan enable, test_mode AND the
# sequencer's enable, is low, so in these modes no flop takes its scan input
# and the half-cycle path from a latch across the die is never exercised.
# It is timed in shift mode. The scan enable spacing bench asserts that
# every group scan enable stays low while test_mode is low. The synthesized
# netlist has no scan inputs yet, and so no such path.
if {[llength [get_pins -quiet u_bus_register*/SI]] > 0} {
    set_false_path -through [get_pins u_lockup_group*/Q]
}
