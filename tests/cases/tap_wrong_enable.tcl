# ============================================================================
# tap_wrong_enable.tcl : top with one slice tap gated by another group
# ============================================================================

# Run as: DATABASE=FILE OUTPUT=FILE openroad -exit tests/cases/tap_wrong_enable.tcl
# A clock fault that check_scan_flush_top.py must report in the chain
# order: u_slice4's tap keeps group 0's clock but takes group 2's gate
# enable, so the slice is no longer gated as its group is.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tap   [$block findInst u_slice4_clock_tap]
set gate  [$block findInst u_test_control.u_group2_gate.u_cell]
if {$tap eq "NULL" || $gate eq "NULL"} {
  puts "error: no u_slice4_clock_tap or group 2 gate"
  exit 1
}
set enable [$tap findITerm ENA]
$enable disconnect
$enable connect [[$gate findITerm ENA] getNet]
puts "u_slice4_clock_tap takes group 2's enable [[[$gate findITerm ENA] getNet] getName]"
write_db $::env(OUTPUT)
