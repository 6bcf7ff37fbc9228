# ============================================================================
# cts.tcl : group clock trees, slice clocks and timing repair
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/report.tcl
source $flow_dir/iseq_top/settings.tcl
source $flow_dir/iseq_top/views.tcl
source $flow_dir/iseq_top/closure.tcl

read_db $build_dir/6_place.odb
read_sdc $::env(SDC_FILE)
apply_platform_settings
set_wire_rc -clock -layer $clock_wire_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# ============================================================================
# Clock network queries
# ============================================================================

# Latest rising arrival of one clock at a pin and corner, in ps
proc clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ } [$path tag] -> path_corner path_clock]
        && $path_corner eq $corner && $path_clock eq $clock} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Nets of a group's tree, from its multiplexer through the gate, the
# gate's clones and the tree's buffers, which repair may have resized
proc group_nets {mux} {
  set nets  [list [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || [string match *_clock_buffer [$inst getName]]} {
        continue
      }
      if {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Register clock pins on a list of tree nets
proc tree_sinks {nets} {
  set sinks {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock]
          && ![string match ICG* [$master getName]]} {
        lappend sinks [sta::find_pin [$iterm getName]]
      }
    }
  }
  return $sinks
}

# Mean, minimum and maximum arrival of one clock over a list of pins
proc arrival_spread {pins clock corner} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return {0 0 0 0}
  }
  list [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Insertion and skew of every group, and each slice pin against its target
proc report_groups {} {
  global group_muxes slice_rows slice_insertion
  sta::find_timing_cmd 1
  foreach corner {slow fast} {
    puts [format "%-6s %-5s %6s %9s %8s %8s %7s" corner group sinks insertion min max skew]
    set group 0
    foreach mux $group_muxes {
      lassign [arrival_spread [tree_sinks [group_nets $mux]] clk $corner] count mean low high
      puts [format "%-6s %-5d %6d %9.1f %8.1f %8.1f %7.1f" $corner $group $count $mean $low $high \
        [expr {$high - $low}]]
      set group_mean($group) $mean
      incr group
    }
    foreach {row names} $slice_rows {
      set group 0
      foreach name $names {
        set pin [sta::find_pin $name/clk]
        set arrival [clock_arrival $pin clk $corner]
        puts [format "  %-9s clock pin %6.1f ps, with its tree %6.1f against group %d at %6.1f, slew %5.1f ps" \
          $name $arrival [expr {$arrival + $slice_insertion}] $group $group_mean($group) \
          [get_property $pin slew_max]]
        incr group
      }
    }
  }
}

# Registers on port paths of a clock against its registers' mean
proc report_port_registers {clock ports} {
  global port_skew_share port_skew_floor
  sta::find_timing_cmd 1
  set all {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend all $pin
    }
  }
  set registers [dict create]
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set ends [all_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [all_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      set inst [$pin instance]
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects $inst -filter "is_clock"] {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set period [get_property [get_clocks $clock] period]
  set limit  [expr {max($port_skew_share * $period, $port_skew_floor)}]
  foreach corner {slow fast} {
    lassign [arrival_spread $all $clock $corner] count mean
    lassign [arrival_spread [dict values $registers] $clock $corner] ports port_mean low high
    set worst [expr {max($high - $mean, $mean - $low)}]
    puts [format "Port registers %-5s %-4s %4d of %4d  mean %6.1f  from %+6.1f to %+6.1f  worst %5.1f ps (limit %.1f) %s" \
      $clock $corner $ports $count $mean [expr {$low - $mean}] [expr {$high - $mean}] $worst $limit \
      [expr {$worst <= $limit ? "met" : "MISSED"}]]
  }
}

# ============================================================================
# Slice clock pins
# ============================================================================

# The slices' clock pins leave their group nets while the tree is built,
# and are joined again below at the point of the tree that leads their own
# registers to the group's insertion.
set slice_clocks [dict create]
foreach {row names} $slice_rows {
  foreach name $names {
    set iterm [[$block findInst $name] findITerm clk]
    dict set slice_clocks $name [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# ============================================================================
# Register trees
# ============================================================================

clock_tree_synthesis \
  -root_buf             $clock_root_buffer \
  -buf_list             $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $max_fanout \
  -dont_use_dummy_load \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Group balance
# ============================================================================

proc group_means {} {
  global group_muxes
  sta::find_timing_cmd 1
  lmap mux $group_muxes {
    lindex [arrival_spread [tree_sinks [group_nets $mux]] clk slow] 1
  }
}

set balance_buffers 0
for {set round 0} {$round < 12} {incr round} {
  set means   [group_means]
  set slowest [tcl::mathfunc::max {*}$means]
  puts "Group insertion at slow: [lmap mean $means {format %.1f $mean}]"
  set inserted 0
  foreach mux $group_muxes mean $means {
    if {$slowest - $mean <= $group_tolerance} {
      continue
    }
    set net [[[$block findInst $mux] findITerm Y] getNet]
    set name [string map {.u_cell {} u_test_control. {}} $mux]_delay$balance_buffers
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
      -buffer_name $name -net_name ${name}_clk
    incr balance_buffers
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "Group balance buffers: $balance_buffers"

# ============================================================================
# Slice clock taps
# ============================================================================

# Each slice gets a buffer at its clock pin, fed from the tree net of its
# group whose estimated arrival at the pin is nearest the target. The
# estimate is the net's driver arrival, one buffer and the distance at the
# rate measured on the tree. A second pass corrects each slice by the error
# of the first.
set buffer_delay  20.0
set wire_delay    0.12
set slice_master_cell [$db findMaster $slice_clock_buffer]
set correction [dict create]
set rejected   [dict create]

proc slice_pin_centre {name} {
  set box [[[ord::get_db_block] findInst $name] findITerm clk]
  set box [$box getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach pass {1 2} {
  sta::find_timing_cmd 1
  set group 0
  foreach mux $group_muxes {
    set nets  [group_nets $mux]
    lassign [arrival_spread [tree_sinks $nets] clk slow] count mean
    set group_nets($group)   $nets
    set group_target($group) [expr {$mean - $slice_insertion}]
    incr group
  }

  foreach {row names} $slice_rows {
    set group 0
    foreach name $names {
      set slice  [$block findInst $name]
      set target $group_target($group)
      if {[dict exists $correction $name]} {
        set target [expr {$target - [dict get $correction $name]}]
      }
      lassign [slice_pin_centre $name] pin_x pin_y

      # Tap buffer beside the pin, outside the slice
      set buffer_name ${name}_clock_buffer
      set buffer [$block findInst $buffer_name]
      if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $slice_master_cell $buffer_name]
        set net    [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        [$slice findITerm clk] connect $net
        set outward [expr {[dict get $slice_orientation $row] eq "R0" ? -1 : 1}]
        $buffer setLocation $pin_x [expr {$pin_y + $outward * round(1.0 * $dbu)}]
        $buffer setPlacementStatus PLACED
      } else {
        [$buffer findITerm A] disconnect
      }

      # Nearest estimate among the group's tree nets
      set best ""
      set best_error Inf
      foreach net $group_nets($group) {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ([dict exists $rejected $name] && [$net getName] in [dict get $rejected $name])} {
          continue
        }
        set arrival [clock_arrival [sta::find_pin [$driver getName]] clk slow]
        if {$arrival eq ""} {
          continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
        if {$distance > $slice_tap_reach} {
          continue
        }
        set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
        if {abs($estimate - $target) < $best_error} {
          set best $net
          set best_error [expr {abs($estimate - $target)}]
        }
      }
      if {$best eq ""} {
        error "no tree net of group $group within $slice_tap_reach um of $name's clock pin"
      }
      [$buffer findITerm A] connect $best
      incr group
    }
  }

  global_connect
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  foreach {row names} $slice_rows {
    set group 0
    foreach name $names {
      set arrival [clock_arrival [sta::find_pin $name/clk] clk slow]
      set tap [[[$block findInst ${name}_clock_buffer] findITerm A] getNet]
      set error [expr {$arrival - $group_target($group)}]
      if {abs($error) > $slice_tap_tolerance} {
        dict lappend rejected $name [$tap getName]
        dict unset correction $name
      } else {
        dict set correction $name $error
      }
      puts [format "Pass %d %-9s clock pin %6.1f ps, target %6.1f, from %s" $pass $name $arrival \
        $group_target($group) [$tap getName]]
      incr group
    }
  }
}

detailed_placement
estimate_parasitics -placement

puts "Clock trees before repair"
report_groups
report_corner_slack

# ============================================================================
# Timing repair
# ============================================================================

# Port delays count from the registers' mean clock arrival, which exists
# only now, and the shift clocks join, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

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

estimate_parasitics -placement
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "Clock trees after repair"
report_groups
report_port_registers clk  {load_valid load_data* cycle_start load_ready inst*}
report_port_registers pclk {paddr* psel penable pwrite pwdata* pstrb* pprot* prdata* pready pslverr}
report_corner_slack

set cell_area [report_cell_mix]
set known [dict create]
foreach name $before_hold {
  dict set known $name 1
}
set hold_buffers 0
set hold_area    0.0
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_buffers
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
puts [format "Hold buffers %d, %.1f um2, %.1f%% of cell area (limit %.0f%%)" $hold_buffers \
  $hold_area [expr {100 * $hold_area / $cell_area}] [expr {100 * $hold_buffer_limit}]]

write_db $build_dir/7_cts.odb
