# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Run as: DESIGN=NAME DATABASE=FILE openroad -exit scripts/check_floorplan.tcl
# The targets are the flow's own settings, flow/NAME/settings.tcl.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/$::env(DESIGN)/settings.tcl
source $project_dir/flow/platform.tcl

read_db $::env(DATABASE)
set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$tech getDbUnitsPerMicron]

source $project_dir/scripts/check_verdict.tcl

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($macro_halo * $dbu)}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ============================================================================
# Outline
# ============================================================================

# Utilization counts cells, taps and macros over the core at the floorplan
# with its scan flops, the database beside this one unless named. The outline
# is rounded to whole sites and rows and the taps are estimated, which moves
# it by a tenth of a point, so the margin allows half a point. Repair grows
# the cells after that, and the placed figure is only reported.
proc utilization {block} {
  global dbu
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  expr {$area / ([um [$core dx]] * [um [$core dy]])}
}

set placed_utilization [utilization $block]
set floorplan_file [expr {[info exists ::env(FLOORPLAN_DATABASE)] ? $::env(FLOORPLAN_DATABASE) :
  [file join [file dirname $::env(DATABASE)] 3_scan.odb]}]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set measured [utilization $floorplan_block]

set problems {}
if {abs($measured - $utilization) > $utilization_margin} {
  lappend problems [format "%.2f%%, target %.1f%% within %.1f points" \
    [expr {100 * $measured}] [expr {100 * $utilization}] [expr {100 * $utilization_margin}]]
}
if {[corners [$floorplan_block getCoreArea]] ne [corners $core]} {
  lappend problems "the core differs from the floorplan's"
}
verdict [format "utilization %.2f%% at the floorplan (%.2f%% placed)" \
  [expr {100 * $measured}] [expr {100 * $placed_utilization}]] $problems

set aspect [expr {double([$die dy]) / [$die dx]}]
set problems {}
if {abs($aspect - $aspect_ratio) > $aspect_margin} {
  lappend problems [format "height over width %.3f, target %.2f within %.2f" \
    $aspect $aspect_ratio $aspect_margin]
}
verdict [format "aspect %.1f x %.1f um" [um [$die dx]] [um [$die dy]]] $problems

# ============================================================================
# Macros
# ============================================================================

# Each column stands flush with its core edge, less than a site away, and
# grows north from the spine edge in the listed order. Every SRAM pin lies on
# the edge that faces the core's centre.
set problems {}
set placed {}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {column patterns} $macro_columns {
  set previous_top [$core yMin]
  set index 0
  foreach pattern $patterns {
    set found {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      lappend problems "$pattern matches [llength $found] SRAMs"
      continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    lappend placed $inst
    lassign [corners [$inst getBBox]] x0 y0 x1 y1

    if {[$inst getOrient] ne [dict get $macro_orientation $column]} {
      lappend problems "$name is [$inst getOrient], not [dict get $macro_orientation $column]"
    }
    if {$column eq "west" && $x0 != [$core xMin]} {
      lappend problems [format "%s is %.3f um from the west core edge" $name [um [expr {$x0 - [$core xMin]}]]]
    }
    if {$column eq "east" && ([$core xMax] - $x1 < 0 || [$core xMax] - $x1 >= $site_width)} {
      lappend problems [format "%s is %.3f um from the east core edge" $name [um [expr {[$core xMax] - $x1}]]]
    }
    if {$index == 0 && $y0 != [$core yMin]} {
      lappend problems [format "%s is %.3f um from the spine core edge" $name [um [expr {$y0 - [$core yMin]}]]]
    }
    if {$index > 0 && $y0 < $previous_top + $halo} {
      lappend problems "$name is not a halo north of the SRAM below it"
    }
    set previous_top $y1
    incr index

    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [corners [$iterm getBBox]] px0 py0 px1 py1
      set inner [expr {$column eq "west" ? $x1 : $x0}]
      if {$px0 > $inner || $px1 < $inner} {
        lappend problems "$name/[[$iterm getMTerm] getName] is not on the edge facing the centre"
        break
      }
    }
  }
}
if {[llength $placed] != [llength $macros]} {
  lappend problems "[llength $macros] SRAMs in the design, [llength $placed] matched by the plan"
}
verdict "macro columns and orientation" $problems

# ============================================================================
# Keep-outs
# ============================================================================

# A hard blockage over each SRAM and its halo with no row inside, which holds
# every legal placement out, and a soft blockage along each pin edge for the
# hold buffers.
set problems {}
set channel [expr {round($pin_channel_width * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach row [$block getRows] {
    if {[overlap $keep_out [corners [$row getBBox]]]} {
      lappend problems "row [$row getName] enters the halo of $name"
      break
    }
  }
  if {[$inst getOrient] eq "MY"} {
    set wanted [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $channel}] $y1]
  } else {
    set wanted [list [expr {$x0 - $halo - $channel}] $y0 [expr {$x0 - $halo}] $y1]
  }
  set core_box [corners $core]
  set clipped [list [expr {max([lindex $keep_out 0], [lindex $core_box 0])}] \
    [expr {max([lindex $keep_out 1], [lindex $core_box 1])}] \
    [expr {min([lindex $keep_out 2], [lindex $core_box 2])}] \
    [expr {min([lindex $keep_out 3], [lindex $core_box 3])}]]
  set hard 0
  set soft 0
  foreach blockage [$block getBlockages] {
    set box [corners [$blockage getBBox]]
    if {![$blockage isSoft] && $box eq $clipped} {
      set hard 1
    }
    if {[$blockage isSoft] && $box eq $wanted} {
      set soft 1
    }
  }
  if {!$hard} {
    lappend problems "no halo blockage around $name"
  }
  if {!$soft} {
    lappend problems "no hold-buffer channel along the pins of $name"
  }
}
verdict "keep-outs" $problems

# ============================================================================
# Pins
# ============================================================================

# The instruction bus leaves the north edge in bit order, and every other
# port stands on the spine edge.
set problems {}
set north_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  lassign [corners [lindex [[lindex $pins 0] getBoxes] 0]] x0 y0 x1 y1
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
  if {$base in $north_pins} {
    if {$y1 != [$die yMax]} {
      lappend problems "$name is not on the north edge"
    }
    if {$base eq "inst_data"} {
      lappend north_x [list $bit $x0]
    }
  } elseif {$y0 != [$die yMin]} {
    lappend problems "$name is not on the spine edge"
  }
}
set previous -1
foreach entry [lsort -integer -index 0 $north_x] {
  lassign $entry bit x
  if {$x <= $previous} {
    lappend problems "inst_data\[$bit\] is out of bit order"
  }
  set previous $x
}
verdict "pin sides and order" $problems

# ============================================================================
# Layers
# ============================================================================

set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set problems {}
if {$max_routing_layer ne "M6"} {
  lappend problems "the flow routes up to $max_routing_layer"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
verdict "layers up to $max_routing_layer" $problems

# ============================================================================
# Scan chains
# ============================================================================

# Follow each chain from its scan input through SI pins, and through any
# buffer that repair put on the way, to its scan output.
proc chain_next {net} {
  set flops {}
  set ports {}
  set visited {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current in $visited} {
      continue
    }
    lappend visited $current
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  list $flops $ports
}

set problems {}
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_name "$scan_out_port\[$chain\]"
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend problems "$scan_in_port\[$chain\] drives nothing"
    continue
  }
  set net [$in_port getNet]
  set length 0
  while 1 {
    lassign [chain_next $net] flops ports
    if {[llength $flops] == 0} {
      if {$out_name ni $ports} {
        lappend problems "chain $chain ends after $length flops away from $out_name"
      }
      break
    }
    if {[llength $flops] > 1} {
      lappend problems "chain $chain forks after $length flops"
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $seen [$flop getName]]} {
      lappend problems "chain $chain meets [$flop getName] twice"
      break
    }
    dict set seen [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain ends open at [$flop getName]"
      break
    }
  }
  lappend lengths $length
}

# Scan enable nets: the port's net and those behind buffers or inverter pairs
set enable_nets [dict create]
set queue [list [[$block findBTerm $scan_enable_port] getNet] 0]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  if {[dict exists $enable_nets $net]} {
    continue
  }
  dict set enable_nets $net $inverted
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet] [expr {$inverted ^ [string match INV* [$master getName]]}]
      }
    }
  }
}
foreach inst $cells {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getNet]] ||
      [dict get $enable_nets [$enable getNet]]} {
    lappend problems "[$inst getName] ([[$inst getMaster] getName]) has no scan enable"
  }
  if {![dict exists $seen [$inst getName]]} {
    lappend problems "[$inst getName] ([[$inst getMaster] getName]) is in no chain"
  }
}
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] > 0} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > $scan_balance * $longest} {
    lappend problems "lengths $lengths differ by more than [expr {100 * $scan_balance}]%"
  }
}
verdict "scan chains: [llength $lengths] of $lengths" $problems

puts [expr {$failures ? "FLOORPLAN FAIL ($failures)" : "FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
