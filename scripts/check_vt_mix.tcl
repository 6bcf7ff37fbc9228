# ============================================================================
# check_vt_mix.tcl : share of SLVT among standard cells
# ============================================================================

# Run as: DESIGN=NAME DATABASE=FILE [VT_MIX_LIMIT=0.35] openroad -exit scripts/check_vt_mix.tcl

set key   vt_mix
set limit [expr {[info exists ::env(VT_MIX_LIMIT)] ? $::env(VT_MIX_LIMIT) : 0.35}]

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  puts "error: no database to read"
  puts "FAIL $key $::env(DESIGN) not run"
  exit 1
}
read_db $::env(DATABASE)
puts "database $::env(DATABASE)"

# Taps, fill and decaps are physical only, and macros are no standard cells.
set cells   0
set flavours [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
  incr cells
}

if {$cells == 0} {
  puts "error: the database holds no standard cell"
  puts "FAIL $key $::env(DESIGN) not run"
  exit 1
}

set slvt  [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {double($slvt) / $cells}]
foreach flavour [lsort [dict keys $flavours]] {
  puts [format "  %-6s %7d cells  %5.1f%%" $flavour [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}

set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s %s %s %.1f%% SLVT, %d of %d cells, limit %.1f%%" $verdict $key $::env(DESIGN) \
  [expr {100 * $share}] $slvt $cells [expr {100 * $limit}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
