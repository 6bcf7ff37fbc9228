# ============================================================================
# lockup_mission_wide.sdc : a false path that reaches past the lockup latches
# ============================================================================

# Stands in for constraints/iseq_top/lockup_mission.sdc in a copy of the
# top's constraints. Besides the lockup latches' scan paths it makes every
# path through the loader's ready register false, which leaves the scan
# input of the next flop on its chain unconstrained (T13:
# u_loader.write_memory[1]), a scan input with no lockup latch ahead of
# it, so flat timing must fail on it.
if {[llength [get_pins -quiet u_bus_register*/SI]] > 0} {
    set_false_path -through [get_pins u_lockup_group*/Q]
}
set_false_path -through [get_pins u_loader.ready_q*/QN]
