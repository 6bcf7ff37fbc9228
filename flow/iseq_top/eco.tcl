# ============================================================================
# eco.tcl : last repairs on the routed top, on its extracted parasitics
# ============================================================================

set closure_stage 1
source [file dirname [file dirname [file normalize [info script]]]]/stage.tcl

# Hold repair on extracted wires needs no allowance for extraction
set eco_hold_margin  5.0

read_db $build_dir/8_0_route.odb
apply_platform_settings
set_wire_rc -clock -layer $clock_wire_layer
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/8_0_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname $::env(SDC_FILE)]/flow_eco.sdc

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

puts "Before the ECO"
report_corner_slack
report_check_types -max_slew -max_capacitance -violators

# Each cell's master and place, so that the nets of new, resized and moved
# cells can be found after legalisation.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ============================================================================
# Setup repair
# ============================================================================

# In T21 setup at SS read -13.3 ps on the extracted wires from load_data
# into the loader, through hold cells that global route's hold repair had
# put in on estimated wires, and the ECO repaired hold alone. Where setup
# misses here, cells are resized and swapped in Vt in place: no buffer is
# added or removed, so every net keeps its extracted parasitics. The hold
# repair below then keeps the setup margin. Tried on the routed slice with
# a 40 ps margin: 69 cells resized, 64 of them in Vt, none added.
set eco_setup_margin 5.0
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -repair_tns 100
  puts "After the ECO's setup repair"
  report_corner_slack
}

# ============================================================================
# Hold repair
# ============================================================================

# Slew and capacitance are mended at routing, where the resizer estimates
# the wires it makes. Here it would see no parasitics for them (EST-0027):
# run T16's electrical repair put a BUFx2 at the driver end of each long
# run and raised its slew from 0.336 to 0.539 ns.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin

# Where that repair stops because the endpoint's own net has no setup to
# give, delay cells go in on a branch of the hold path that has
# (hold_branch.tcl). The cell's delays are HB1xp67's as read in run T31's
# final database on the flow's parasitics, driving a pin or a second cell:
# 9.7 to 11.5 ps at FF and 22.2 to 28.1 ps at SS, taken as 9 and 30 so that
# the chains run long for hold and short of setup.
source [file dirname [file normalize [info script]]]/hold_branch.tcl
repair_hold_on_branches $eco_hold_margin $setup_margin HB1xp67_ASAP7_75t_L 9.0 30.0

# ============================================================================
# Slew on extracted wires
# ============================================================================

# T21's two slew misses (0.3419 and 0.3206 ns against 0.32) were the far
# ends of 164 um runs whose repeaters legalisation had moved from the rowless
# channels beside the slices, so routing's electrical repair, on estimated
# wires at the repeaters' first places, never saw them. Here the wires are
# extracted: the driver of each net with a load pin within the margin of the
# kit's limit takes the next larger drive of its own kind, in place (clock
# nets are the tree's, and keep their cells). No
# buffer is added, so every net keeps its extracted parasitics, and the
# resized drivers are legalised and routed again below with the other
# changed cells.
set eco_slew_limit   320.0
set eco_slew_share   0.95
proc eco_slew_pins {threshold} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin  [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $threshold} {
        lappend pins [list $name $slew]
      }
    }
  }
  return $pins
}
# The larger drive of each kind that may take a long run, of the same
# threshold voltage; the drive numbers are the kit's cell names.
set eco_larger_drives {
  BUFx2 BUFx4f  BUFx3 BUFx6f  BUFx4 BUFx8  BUFx4f BUFx8  BUFx5 BUFx10  BUFx6f BUFx12f
  INVx1 INVx3  INVx2 INVx4  INVx3 INVx6  INVx4 INVx8
  SDFHx1 SDFHx3  SDFHx2 SDFHx4  DFFHQNx1 DFFHQNx3
}
proc eco_larger_drive {cell} {
  if {![regexp {^(.+)(_ASAP7_75t_[A-Z]+)$} [get_name $cell] -> kind flavour] ||
      ![dict exists $::eco_larger_drives $kind]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet [dict get $::eco_larger_drives $kind]$flavour] 0]
}
set slew_pins [eco_slew_pins [expr {$eco_slew_share * $eco_slew_limit}]]
set slew_drivers [dict create]
foreach entry $slew_pins {
  lassign $entry name slew
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts [format "ECO slew: %s at %.1f ps has no cell driver; left" $name $slew]
    continue
  }
  set inst [get_cells -of_objects $driver]
  if {[dict exists $slew_drivers [get_full_name $inst]]} {
    continue
  }
  set cell [get_lib_cells -of_objects $inst]
  set larger [eco_larger_drive $cell]
  if {$larger eq ""} {
    puts [format "ECO slew: %s at %.1f ps, driver %s (%s) has no larger drive; left" \
      $name $slew [get_full_name $inst] [get_name $cell]]
    continue
  }
  dict set slew_drivers [get_full_name $inst] 1
  replace_cell $inst $larger
  puts [format "ECO slew: %s at %.1f ps, driver %s from %s to %s" \
    $name $slew [get_full_name $inst] [get_name $cell] [get_name $larger]]
}
puts [format "ECO slew: %d pins over %.0f ps, %d drivers resized" [llength $slew_pins] \
  [expr {$eco_slew_share * $eco_slew_limit}] [dict size $slew_drivers]]

# The cells that were there before stay where they are, and only new and
# resized cells are legalised: a moved cell takes every net on it, a scan
# enable net too, into detailed routing again. Should the new cells find no
# room, the old ones may move after all.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set legalised [expr {![catch {detailed_placement} message]}]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {!$legalised} {
  puts "ECO: the new cells found no room beside the held cells ($message); every cell may move"
  detailed_placement
}

# Nets of new, resized or moved cells take new global routes
set changed [dict create]
set new_cells 0
set resized   0
set moved     0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "ECO: %d new cells, %d resized, %d moved, %d nets with new global routes" \
  $new_cells $resized $moved [dict size $changed]]
puts "After the ECO's repairs, before routing them"
report_corner_slack
report_check_types -max_slew -max_capacitance -violators

# In T30 the ECO's 113 hold cells, most of them on the load stream's
# inputs in the spine beside the loader, left the incremental global route
# with overflow, and the stage stopped (GRT-0116) before detailed routing.
# The overflow is now left to the detailed router (GRT-0115, a warning),
# whose violations sign-off's DRC judges. The incremental route writes no
# congestion report.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/8_eco_congestion.rpt

# Cells beside a new or moved cell, in its row or the rows above and
# below and within this distance in x, have their small nets routed again
# too: over their old wires the router found no access point at such a
# cell's pin (DRT-1231, a scan enable pin in the first try on T13). Nets
# of more pins, scan enables and clock leaves, keep their wires.
set beside_reach 1.0
set beside_pins  8
set reach [expr {round($beside_reach * $dbu)}]
set placed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend placed_boxes [$inst getBBox]
  }
}
set beside [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach b $placed_boxes {
    if {[$box xMax] + $reach >= [$b xMin] && [$box xMin] - $reach <= [$b xMax] &&
        [$box yMax] >= [$b yMin] && [$box yMin] <= [$b yMax]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL" &&
            [llength [$net getITerms]] <= $beside_pins} {
          dict set beside [$net getName] $net
        }
      }
      break
    }
  }
}

# Pins where an earlier try of this stage found no access point
# (ECO_RETRY_PINS, one a line): their nets are routed again whatever their
# size, as is every other net of their cells.
if {[info exists ::env(ECO_RETRY_PINS)] && [file exists $::env(ECO_RETRY_PINS)]} {
  set file [open $::env(ECO_RETRY_PINS)]
  foreach pin [split [string trim [read $file]] \n] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "ECO: no cell for the retried pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set beside [$net getName] $net
      }
    }
    puts "ECO: pin $pin had no access point in an earlier try; its cell's nets are routed again"
  }
  close $file
}
foreach net [dict values $beside] {
  odb::dbWire_destroy [$net getWire]
}
puts [format "ECO: %d more nets of cells beside new and moved cells routed again" [dict size $beside]]

# Fill goes in ahead of detailed routing, as in the route stage.
filler_placement $fill_masters
global_connect
check_placement -verbose

# A pin without an access point stops detailed routing (DRT-1231). The
# stage's recipe then runs this script again with that pin named in
# ECO_RETRY_PINS, in a new session: in T15's first try a second
# detailed_route in the same session began with the first one's 479
# violations and still had them 64 iterations later.
detailed_route -output_drc $build_dir/8_eco_drc.rpt -verbose 1

check_antennas -report_file $build_dir/8_eco_antennas.rpt
report_design_area

write_db $build_dir/8_route.odb
