# ============================================================================
# check_hold_buffers.tcl : hold-buffer area over standard-cell area
# ============================================================================

# Run as: DESIGN=NAME DATABASE=FILE [HOLD_BUFFER_LIMIT=0.10] openroad -exit scripts/check_hold_buffers.tcl

set key   hold_buffer_area
set limit [expr {[info exists ::env(HOLD_BUFFER_LIMIT)] ? $::env(HOLD_BUFFER_LIMIT) : 0.10}]

proc not_run {reason} {
  global key
  puts "error: $reason"
  puts "FAIL $key $::env(DESIGN) not run"
  exit 1
}

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  not_run "no database to read"
}
read_db $::env(DATABASE)
puts "database $::env(DATABASE)"

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ============================================================================
# Clock tree
# ============================================================================

# Hold repair comes after the tree, so a database whose register clock pins
# still hang on a clock port has no hold buffers to count yet.
set sinks    0
set on_ports 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  incr sinks
  if {[[$clock_pin getNet] getFirstOutput] eq "NULL"} {
    incr on_ports
  }
}
if {$sinks == 0} {
  not_run "the database holds no clocked cell"
}
if {$on_ports > 0} {
  not_run "no clock tree: $on_ports of $sinks register clock pins hang on a clock port"
}
puts "clock tree: $sinks register clock pins, each driven by a cell"

# ============================================================================
# Area
# ============================================================================

# repair_timing -hold names each buffer it inserts hold<N>, and no other
# command of the flow gives that name.
proc area {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

set cell_area    0.0
set hold_area    0.0
set hold_buffers 0
set masters      [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + [area $master]}]
    incr hold_buffers
    dict incr masters [$master getName]
  }
}

foreach name [lsort [dict keys $masters]] {
  puts [format "  %-24s %6d" $name [dict get $masters $name]]
}

set share   [expr {$hold_area / $cell_area}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s %s %s %.2f%%, %d hold buffers, %.1f of %.1f um2, limit %.2f%%" $verdict $key \
  $::env(DESIGN) [expr {100 * $share}] $hold_buffers $hold_area $cell_area [expr {100 * $limit}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
