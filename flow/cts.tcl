# ============================================================================
# cts.tcl : clock tree and timing repair at both corners
# ============================================================================

set closure_stage 1
source [file dirname [file normalize [info script]]]/stage.tcl

open_stage 6_place.odb
set_wire_rc -clock -layer $clock_wire_layer

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Macro clock gates
# ============================================================================

# The tree builder takes a clock gate whose only load is an SRAM for a macro
# sink, and gave the six of them a tree of their own that reached them
# 100 ps ahead of the registers. These gates therefore leave the clock net
# until the register tree stands. ICGx1 drove the SRAM clock pin with a
# 315 ps slew at SS, so they are sized up as well.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sram_only 1
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] ne $inst && ![[[$load getInst] getMaster] isBlock]} {
      set sram_only 0
    }
  }
  if {!$sram_only} {
    continue
  }
  replace_cell [get_cells [$inst getName]] $macro_clock_gate
  [$inst findITerm CLK] disconnect
  lappend macro_gates $inst
}
puts "Macro clock gates: [llength $macro_gates], now $macro_clock_gate"

# ============================================================================
# Register tree
# ============================================================================

# Leaf clusters stay within the fanout limit. That alone balanced the
# leaves to 26 ps at SS, so the tree needs no dummy loads.
build_clock_tree

# Each macro gate hangs from the net one level above its nearest leaf
# buffer, so that the gate's own delay stands in for the leaf buffer's and
# the SRAM clock arrives with the registers' clock.
set leaf_buffers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
      lappend leaf_buffers [$driver getInst]
      break
    }
  }
}

foreach gate $macro_gates {
  lassign [$gate getLocation] x y
  set nearest ""
  set nearest_distance Inf
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  [$gate findITerm CLK] connect $parent
  puts [format "  %-36s from %-20s beside %s" [$gate getName] [$parent getName] [$nearest getName]]
}

detailed_placement

# ============================================================================
# Timing repair
# ============================================================================

# Port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

puts "Clock tree before repair"
report_clock_arrivals
report_corner_slack

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement

set before_hold [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ============================================================================
# Report
# ============================================================================

report_stage_paths
puts "Clock tree after repair"
report_clock_arrivals
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold  -scenes fast -digits 1
report_corner_slack

report_hold_buffers $before_hold [report_cell_mix] $hold_buffer_limit

write_db $build_dir/7_cts.odb
