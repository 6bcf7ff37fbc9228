# ============================================================================
# check_scan_flush.tcl : netlist and connections for the scan flush
# ============================================================================

# Run as: DATABASE=FILE OUTPUT_DIR=FOLDER openroad -exit scripts/check_scan_flush.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

write_verilog $::env(OUTPUT_DIR)/netlist.v

# One line a port or instance, tab separated: pin, direction and net
# follow each other for every connected signal pin.
set channel [open $::env(OUTPUT_DIR)/connections.tsv w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $channel [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}

foreach inst [$block getInsts] {
  set fields [list cell [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend fields [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
  }
  puts $channel [join $fields \t]
}

close $channel
