# ============================================================================
# check_gate.tcl : landing gate on the globally placed database
# ============================================================================

# Run as: DATABASE=FILE SDC_FILE=FILE LOGS="FILE ..."
#         openroad -exit scripts/check_gate.tcl
# Exits 1 on an unconstrained endpoint, a constraint that matches nothing
# (here or in the stage logs), an illegal or overlapping macro, or an
# unconnected supply pin.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/platform.tcl

source $project_dir/scripts/check_verdict.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ============================================================================
# Constraints
# ============================================================================

with_output_to_variable sdc_output {
  read_sdc $::env(SDC_FILE)
}
puts -nonewline $sdc_output

# Warnings of a constraint that matches nothing, here and in each stage
set pattern {\[(?:WARNING|ERROR) STA-\d+\][^\n]*(?:not found|no match|no valid objects)[^\n]*|\[ERROR STA-\d+\][^\n]*}
set unmatched {}
foreach line [regexp -all -inline $pattern $sdc_output] {
  lappend unmatched "read_sdc: $line"
}
set logs [expr {[info exists ::env(LOGS)] ? $::env(LOGS) : ""}]
foreach log $logs {
  if {![file readable $log]} {
    lappend unmatched "$log: missing"
    continue
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach line [regexp -all -inline $pattern $text] {
    lappend unmatched "[file tail $log]: $line"
  }
}
verdict "constraints match" $unmatched

# Unconstrained endpoints and the rest of check_setup
set setup_file [file join [file dirname $::env(DATABASE)] check_setup.rpt]
check_setup -verbose > $setup_file
set channel [open $setup_file]
set setup_lines [lsearch -all -inline -regexp [split [read $channel] \n] {^Warning|^Error}]
close $channel
verdict "check_setup" $setup_lines

# ============================================================================
# Macros
# ============================================================================

set core   [$block getCoreArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# check_placement would judge the standard cells too, which are legal only
# after detailed placement, so each SRAM is held here: fixed, inside the
# core, on the manufacturing grid, apart from the others and clear of rows.
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box  [corners [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {$x0 % $grid != 0 || $y0 % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] > 0 && [overlap $box [corners [$other getBBox]]]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap $box [corners [$row getBBox]]]} {
      lappend problems "$name covers row [$row getName]"
      break
    }
  }
}
if {[llength $macros] == 0} {
  lappend problems "no macro found"
}
verdict "macros legal ([llength $macros])" $problems

# ============================================================================
# Supplies
# ============================================================================

set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || [llength [[$block findNet $net] getBTerms]] == 0} {
    lappend problems "$net has no block pin"
  }
}
verdict "supply pins connected" $problems

# Standard cells are not legal yet, so the grid is held with its fixed cells.
set problems {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "$net: $message"
  }
}
verdict "power grid" $problems

puts [expr {$failures ? "GATE FAIL ($failures)" : "GATE PASS"}]
exit [expr {$failures ? 1 : 0}]
