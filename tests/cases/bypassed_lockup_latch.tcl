# ============================================================================
# bypassed_lockup_latch.tcl : top with one lockup latch left out
# ============================================================================

# Run as: DATABASE=FILE OUTPUT=FILE openroad -exit tests/cases/bypassed_lockup_latch.tcl
# A chain fault that check_scan_flush_top.py must report: group 2 takes
# chain 3 straight from group 1, so it shifts in group 1's new bit.

read_db $::env(DATABASE)
set block [ord::get_db_block]

set latches {}
foreach inst [$block getInsts] {
  if {[string match DLLx* [[$inst getMaster] getName]] && [string match *lockup_group1* [$inst getName]]} {
    lappend latches $inst
  }
}
if {[llength $latches] != 8} {
  puts "error: [llength $latches] lockup latches of group 1, not 8"
  exit 1
}
set latch [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $latches] 3]

# Every sink of the latch moves to its data net.
set data_net   [[$latch findITerm D] getNet]
set output     [$latch findITerm Q]
set output_net [$output getNet]
foreach iterm [$output_net getITerms] {
  if {$iterm ne $output} {
    $iterm disconnect
    $iterm connect $data_net
  }
}
puts "Bypassed [$latch getName]"

write_db $::env(OUTPUT)
