# ============================================================================
# floorplan.tcl : slice outline, SRAM columns, taps and pins
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/stage.tcl

open_netlist iseq_slice

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]

eliminate_dead_logic

# ============================================================================
# Core size
# ============================================================================

foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set tap_width   [expr {[[$db findMaster $tap_master] getWidth] / double($dbu)}]

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Cell, macro and scan areas
set macros      {}
set cell_area   0.0
set macro_area  0.0
set scan_growth 0.0
set flop_count  0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area   [expr {$macro_area + [master_area $master]}]
    set macro_width  [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    incr flop_count
  }
}

# Every row segment ends in two endcaps, and taps alternate between rows at
# the tap distance. Rows beside the SRAM columns are cut to the centre.
proc tap_area {width height} {
  global row_height tap_distance tap_width macro_width macro_height macro_halo macro_columns
  set stack_height [expr {[llength [lindex $macro_columns 1]] * ($macro_height + $macro_halo)}]
  set centre_width [expr {$width - 2 * ($macro_width + $macro_halo)}]
  set rows_beside  [expr {ceil($stack_height / $row_height)}]
  set rows_above   [expr {floor($height / $row_height) - $rows_beside}]
  set taps_beside  [expr {2 + $centre_width / (2.0 * $tap_distance)}]
  set taps_above   [expr {2 + $width / (2.0 * $tap_distance)}]
  set taps         [expr {$rows_beside * $taps_beside + $rows_above * $taps_above}]
  return [expr {$taps * $tap_width * $row_height}]
}

# Area that the netlist needs at the starting utilization, against the
# frozen outline's core
lassign $die_size die_x1 die_y1
lassign $core_margin margin_x margin_y
set macro_grid   2.16
set core_x0      [expr {$site_width * round($margin_x / $site_width)}]
set core_y0      [expr {$macro_grid * ceil($margin_y / $macro_grid)}]
set core_x1      [expr {$die_x1 - $core_x0}]
set core_y1      [expr {$die_y1 - $core_y0}]
set width        [expr {$core_x1 - $core_x0}]
set height       [expr {$core_y1 - $core_y0}]
set fixed_area   [expr {$cell_area + $scan_growth + $macro_area}]
set taps         [tap_area $width $height]
set needed_area  [expr {($fixed_area + $taps) / $utilization}]
set core_area    [expr {$width * $height}]

puts "Core size"
puts [format "  standard cells       %10.1f um2" $cell_area]
puts [format "  scan flop growth     %10.1f um2  (%d flops to SDFH)" $scan_growth $flop_count]
puts [format "  macros               %10.1f um2" $macro_area]
puts [format "  taps (estimate)      %10.1f um2" $taps]
puts [format "  needed at %.0f%%       %10.1f um2" [expr {100 * $utilization}] $needed_area]
puts [format "  frozen core          %10.1f um2  (%.3f x %.3f um)" $core_area $width $height]
if {$needed_area > $core_area} {
  error [format "the netlist needs %.1f um2 of core at %.0f%% utilization, and the frozen\
    outline gives %.1f um2: it no longer fits" $needed_area [expr {100 * $utilization}] $core_area]
}
if {abs($width / $site_width - round($width / $site_width)) > 1e-6 || \
    abs($height / $row_height - round($height / $row_height)) > 1e-6} {
  error "the frozen core ($width x $height um) is no whole number of sites and rows"
}

# ============================================================================
# Outline
# ============================================================================

# The core's corners and every SRAM lie on the site grid, and each SRAM's
# lower edge on the 2.16 um grid shared by the rows (0.27) and the M4 tracks
# (0.048), so that every SRAM pin meets a track. The SRAM width is no whole
# number of sites, so the east column ends less than a site short of the
# core edge.
set east_x       [expr {$core_x0 + $site_width * floor(($core_x1 - $core_x0 - $macro_width) / $site_width)}]

initialize_core [list 0 0 $die_x1 $die_y1] [list $core_x0 $core_y0 $core_x1 $core_y1]

# ============================================================================
# SRAM columns
# ============================================================================

# Each column grows north from the spine edge, flush with its core edge.
set column_x [dict create west $core_x0 east $east_x]
foreach {column patterns} $macro_columns {
  set y $core_y0
  foreach pattern $patterns {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
      error "SRAM pattern $pattern matches [llength $found] instances"
    }
    place_macro -macro_name [lindex $found 0] \
      -location    [list [dict get $column_x $column] $y] \
      -orientation [dict get $macro_orientation $column] \
      -exact
    set y [expr {$macro_grid * ceil(($y + $macro_height + $macro_halo) / $macro_grid)}]
  }
}

# Tie cells beside their loads, the SRAM pins among them
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout [get_lib_pins */$tie]
}

foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-32s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ============================================================================
# Halos, hold-buffer channels and taps
# ============================================================================

# A hard blockage holds each SRAM's halo clear of cells. The SRAM pins all
# sit on the inner edge, and each input takes several hold buffers after the
# clock tree, so a soft blockage keeps global placement out of a channel
# along that edge while legalization may still use it.
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set x0  [expr {[$box xMin] / double($dbu)}]
  set y0  [expr {[$box yMin] / double($dbu)}]
  set x1  [expr {[$box xMax] / double($dbu)}]
  set y1  [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list \
    [expr {max($x0 - $macro_halo, [$core xMin] / double($dbu))}] \
    [expr {max($y0 - $macro_halo, [$core yMin] / double($dbu))}] \
    [expr {min($x1 + $macro_halo, [$core xMax] / double($dbu))}] \
    [expr {min($y1 + $macro_halo, [$core yMax] / double($dbu))}]]

  if {[$inst getOrient] eq "MY"} {
    set channel [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $pin_channel_width}] $y1]
  } else {
    set channel [list [expr {$x0 - $macro_halo - $pin_channel_width}] $y0 [expr {$x0 - $macro_halo}] $y1]
  }
  create_blockage -region $channel -soft
}

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ============================================================================
# Pins
# ============================================================================

set pin_layer_obj [$tech findLayer $pin_layer]
set track_pitch   [expr {[$pin_layer_obj getPitch] / double($dbu)}]
set track_offset  0.012
set pin_size      [list [expr {[$pin_layer_obj getWidth] / double($dbu)}] 0.192]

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

# Spread a row of pins evenly over a span, each on a track.
proc place_pin_row {names x0 x1 y} {
  global pin_layer pin_size track_pitch track_offset
  set count [llength $names]
  set step  [expr {$track_pitch * floor(($x1 - $x0) / $count / $track_pitch)}]
  set start [expr {($x0 + $x1 - $step * ($count - 1)) / 2}]
  set index 0
  foreach name $names {
    set x [expr {$start + $index * $step}]
    set x [expr {$track_offset + $track_pitch * round(($x - $track_offset) / $track_pitch)}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size
    incr index
  }
  puts [format "  %3d pins from %7.3f to %7.3f at %.3f um pitch" $count $start $x $step]
}

set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]*)} $name -> base
  if {$base in $north_pins} {
    lappend north $name
  } elseif {$name ni [concat $south_pins_first $south_pins_last]} {
    lappend south $name
  }
}

# Instruction bus in bit order, valid last
set north [concat [bit_sorted [lsearch -all -inline -not -glob $north inst_valid*]] \
  [lsearch -all -inline -glob $north inst_valid*]]

# Clock in the middle of the spine edge, scan pairs at its ends
set south [bit_sorted [lsearch -all -inline -not -exact $south clk]]
set middle [expr {[llength $south] / 2}]
set south [concat $south_pins_first [lrange $south 0 [expr {$middle - 1}]] clk \
  [lrange $south $middle end] $south_pins_last]

set centre_x0 [expr {$core_x0 + $macro_width + $macro_halo}]
set centre_x1 [expr {$east_x - $macro_halo}]
puts "Pins"
set pin_depth [expr {[lindex $pin_size 1] / 2}]
place_pin_row $north $core_x0 $core_x1 [expr {$die_y1 - $pin_depth}]
place_pin_row $south $centre_x0 $centre_x1 $pin_depth

# ============================================================================
# Report
# ============================================================================

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_x1 $die_y1 \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "Utilization %.2f%% now, %.2f%% with scan flops" \
  [expr {100 * $placed_area / $core_um2}] \
  [expr {100 * ($placed_area + $scan_growth) / $core_um2}]]

write_db $build_dir/2_floorplan.odb
