# ============================================================================
# slvt_heavy.tcl : database copy with every LVT cell swapped to SLVT
# ============================================================================

# Run as: DATABASE=FILE OUTPUT=FILE openroad -exit tests/cases/slvt_heavy.tcl
# A Vt mix far over the limit, which check_vt_mix.tcl must report.

read_db $::env(DATABASE)
set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [string match TAPCELL* $base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "Swapped $swapped cells to SLVT"

write_db $::env(OUTPUT)
