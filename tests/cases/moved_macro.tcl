# ============================================================================
# moved_macro.tcl : placed slice with one SRAM off its column
# ============================================================================

# Run as: DATABASE=FILE OUTPUT=FILE openroad -exit tests/cases/moved_macro.tcl
# Moves the first SRAM 5 um toward the core's centre, a floorplan fault that
# check_floorplan.tcl must report.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    set step [expr {[$inst getOrient] eq "MY" ? 5 * $dbu : -5 * $dbu}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus FIRM
    puts "Moved [$inst getName] by [expr {$step / double($dbu)}] um"
    break
  }
}

write_db $::env(OUTPUT)
