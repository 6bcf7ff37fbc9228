# ============================================================================
# floorplan.tcl : top outline, slice rows, taps and pins
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/stage.tcl

open_netlist iseq_top

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width   [expr {[$site getWidth] / double($dbu)}]
set row_height   [expr {[$site getHeight] / double($dbu)}]
set slice        [$db findMaster $slice_master]
set slice_width  [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

proc on_grid {value grid} {
  expr {$grid * ceil($value / $grid - 1e-6)}
}

# Across: west channel, the slices of a row on a common pitch, east channel.
# Up: south channel, south row, spine, north row, north channel, with the
# slice edges on row boundaries.
set row_length   [llength [dict get $slice_rows north]]
set slice_pitch  [on_grid [expr {$slice_width + $slice_channel}] $slice_grid]
set west_x       [on_grid $west_channel $slice_grid]
set die_x1       [on_grid [expr {$west_x + ($row_length - 1) * $slice_pitch + $slice_width + $east_channel}] $slice_grid]
set south_y      [expr {$core_margin + $row_height * floor(($edge_channel - $core_margin) / $row_height)}]
set spine_y0     [expr {$south_y + $slice_height}]
set north_y      [expr {$spine_y0 + [on_grid $spine_height $row_height]}]
set core_y1      [expr {$north_y + $slice_height + $row_height * floor(($edge_channel - $core_margin) / $row_height)}]
set die_y1       [expr {$core_y1 + $core_margin}]
set core_x1      [expr {$core_margin + $site_width * floor(($die_x1 - 2 * $core_margin) / $site_width)}]

initialize_core [list 0 0 $die_x1 $die_y1] [list $core_margin $core_margin $core_x1 $core_y1]

# ============================================================================
# Slices
# ============================================================================

set row_y [dict create south $south_y north $north_y]
set slices {}
foreach {row names} $slice_rows {
  set x $west_x
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
      error "$name is not a $slice_master"
    }
    place_macro -macro_name $name \
      -location    [list $x [dict get $row_y $row]] \
      -orientation [dict get $slice_orientation $row] \
      -exact
    $inst setPlacementStatus FIRM
    lappend slices $inst
    set x [expr {$x + $slice_pitch}]
  }
}

foreach inst $slices {
  set box [$inst getBBox]
  puts [format "  %-10s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Channel blockages
# The top's global router takes every layer over a slice as full (M7 too,
# which the slice leaves free), so a cell in a channel between
# slices, or east of the last one, reaches a cell to its east or west only
# by a detour round a slice's end. Repair buffers
# placed there nearly doubled a clock wire at global route (22 to 39 fF),
# and slice 7's bus registers came 71 ps later than in the placement
# estimate that balanced them, against 16 ps at the slice's clock pin.
# Cells are kept out of those channels beside the slices, and so go to the
# spine and the edge channels: the placer sees a blockage, and the rows and
# their taps there are removed once the taps are in.
set channel_boxes [slice_channels [[$block getCoreArea] xMax]]
foreach channel $channel_boxes {
  odb::dbBlockage_create $block {*}$channel
}
puts "  [llength $channel_boxes] channel blockages beside the slices"

proc in_channel {box} {
  global channel_boxes
  foreach channel $channel_boxes {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

# Tie cells beside their loads
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout [get_lib_pins */$tie]
}

# ============================================================================
# Taps
# ============================================================================

# Endcaps are taps too, so that the short rows of the channels between
# slices have a tap at each end.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   [lindex $macro_halo 0] \
  -halo_width_y   [lindex $macro_halo 1]

set removed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master && [in_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
set removed_rows 0
foreach row [$block getRows] {
  if {[in_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "  $removed_rows rows and $removed_cells taps removed from the channels beside the slices"

# ============================================================================
# Pins
# ============================================================================

proc bit_sorted {names} {
  lsort -command {apply {{a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} {
      return [string compare $base_a $base_b]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
  }}} $names
}

proc layer_pitch {name} {
  global tech dbu
  expr {[[$tech findLayer $name] getPitch] / double($dbu)}
}

proc layer_width {name} {
  global tech dbu
  expr {[[$tech findLayer $name] getWidth] / double($dbu)}
}

# Ports of each bus in bit order, buses in the order given
proc ports_of {bases} {
  global block
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp [format {^%s(\[\d+\])?$} $base] [$bterm getName]]} {
        lappend bits [$bterm getName]
      }
    }
    if {[llength $bits] == 0} {
      error "no port $base"
    }
    lappend names {*}[bit_sorted $bits]
  }
  return $names
}

# West edge
set north_names  [ports_of $west_north]
set centre_names [ports_of $west_centre]
set west_names   [concat $north_names $centre_names [ports_of $west_south]]
set centre_first [llength $north_names]
set centre_count [llength $centre_names]
set west_track   [layer_pitch $west_layer]
set west_offset  0.012
set spine_centre [expr {($spine_y0 + $north_y) / 2}]
set top_y        [expr {$spine_centre + ($centre_first + ($centre_count - 1) / 2.0) * $west_pitch}]
set west_size    [list 0.192 [layer_width $west_layer]]
set index 0
foreach name $west_names {
  set y [expr {$top_y - $index * $west_pitch}]
  set y [expr {$west_offset + $west_track * round(($y - $west_offset) / $west_track)}]
  place_pin -pin_name $name -layer $west_layer -location [list 0.096 $y] -pin_size $west_size
  incr index
}
puts [format "  %3d west pins from %7.3f down to %7.3f" [llength $west_names] $top_y $y]

# North and south edges
# Each bus pin stands at the x of the slice pin that feeds it.
set bus_size [list [layer_width $bus_layer] 0.192]
set placed   0
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set origin [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set y [expr {[$inst getOrient] eq "R0" ? $die_y1 - 0.096 : 0.096}]
  foreach mterm [$slice getMTerms] {
    regexp {^([^\[]*)(.*)$} [$mterm getName] -> base bit
    if {$base ni $bus_pins} {
      continue
    }
    set port [string map [list inst_ inst${index}_] $base]$bit
    set box  [[lindex [$mterm getMPins] 0] getBBox]
    set x    [expr {$origin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer $bus_layer -location [list $x $y] -pin_size $bus_size
    incr placed
  }
}
puts "  $placed bus pins above and below their slices"

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins left unplaced: [lrange $unplaced 0 9]"
}

# ============================================================================
# Report
# ============================================================================

set cell_area  0.0
set slice_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set slice_area [expr {$slice_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core     [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set free_um2 [expr {$core_um2 - $slice_area}]
puts [format "Die %.3f x %.3f um, slice pitch %.3f um, spine %.3f um" \
  $die_x1 $die_y1 $slice_pitch [expr {$north_y - $spine_y0}]]
puts [format "Top cells %.1f um2 in %.1f um2 outside the slices (%.1f%%)" \
  $cell_area $free_um2 [expr {100 * $cell_area / $free_um2}]]
puts [format "Utilization %.2f%% with the slices" [expr {100 * ($cell_area + $slice_area) / $core_um2}]]

write_db $build_dir/2_floorplan.odb
