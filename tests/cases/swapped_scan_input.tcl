# ============================================================================
# swapped_scan_input.tcl : slice with one scan flop's SI and D exchanged
# ============================================================================

# Run as: DATABASE=FILE OUTPUT=FILE openroad -exit tests/cases/swapped_scan_input.tcl
# A chain fault that check_scan_flush.py must report: the flop shifts its
# functional input and captures its chain neighbour.

read_db $::env(DATABASE)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] \
  [expr {[llength $flops] / 2}]]

set scan_input [$flop findITerm SI]
set data_input [$flop findITerm D]
set scan_net   [$scan_input getNet]
set data_net   [$data_input getNet]
$scan_input disconnect
$data_input disconnect
$scan_input connect $data_net
$data_input connect $scan_net
puts "Swapped SI and D of [$flop getName]"

write_db $::env(OUTPUT)
