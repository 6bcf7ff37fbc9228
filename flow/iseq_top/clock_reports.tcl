# ============================================================================
# clock_reports.tcl : group tree arrivals, slice pins and port registers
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
      if {[$iterm isOutputSignal] || [string match *_clock_tap [$inst getName]]} {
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

# Nets of a group's tree ahead of its clock gates and their clones, through
# buffers alone, from which the taps take their clock. The buffers ahead of
# a tap are its own: the APB tap once took its clock from a slice tap's
# delay chain, whose BUFx2 then brought that slice's pin 46 ps late.
proc ungated_nets {mux} {
  set ungated [list [[[[ord::get_db_block] findInst $mux] findITerm Y] getNet]]
  foreach net [group_nets $mux] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match *_tap_delay* [[$driver getInst] getName]]} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set input  [[$driver getInst] findITerm A]
    if {[string match BUF* [$master getName]] && $input ne "NULL" && [$input getNet] in $ungated} {
      lappend ungated $net
    }
  }
  return $ungated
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
          $name $arrival [expr {$arrival + [dict get $slice_insertion $corner]}] $group $group_mean($group) \
          [get_property $pin slew_max]]
        incr group
      }
    }
  }
}

# Clock pins of a clock's registers, the slices' aside
proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the registers on the paths of some ports, the slices'
# aside, by name
proc port_registers {ports} {
  set registers [dict create]
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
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
  return $registers
}

# Registers on port paths of a clock against its registers' mean
proc report_port_registers {clock ports} {
  global port_skew_share port_skew_floor
  sta::find_timing_cmd 1
  set all       [clock_registers $clock]
  set registers [port_registers $ports]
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
