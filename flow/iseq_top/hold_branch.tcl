# ============================================================================
# hold_branch.tcl : hold cells on a branch of the path that has setup to give
# ============================================================================

# repair_timing -hold puts its cells on the endpoint's own net and stops
# (RSZ-0064) where that net also carries a path with no setup to give.
# In run T31 hold at FF in shift from load_valid to u_loader.last_word read
# -4.2 ps at sign-off after the ECO: the endpoint's net carries load_data's
# setup path (+36.6 ps at SS in func at sign-off, through two hold cells
# already), while the branch from load_valid joins it two gates earlier with
# over 100 ps of setup.
#
# For each endpoint whose hold slack is under the margin, the worst hold
# path to it is walked back from the endpoint, and a chain of delay cells
# goes in ahead of the first cell input whose worst setup slack covers the
# chain's delay at the slow corner and the setup margin. The chain's length
# is the hold shortfall over the cell's delay at the fast corner; both
# delays are given by the caller. The shortfalls are read before any edit,
# and a pin's setup slack before its own chain goes in: an edited net loses
# its extracted parasitics for the rest of the session, so no cell is tried
# and taken out again. The chain is placed at the pin's cell and legalised
# with the ECO's other new cells. Clock pins, ports and the clock paths are
# never touched.

proc hold_branch_slack {pin kind} {
  set value [get_property [get_pins $pin] $kind]
  if {$value eq "" || $value eq "INF"} {
    return 1e9
  }
  return $value
}

# The data input pins of the worst hold path to an endpoint, from the
# endpoint back to the startpoint
proc hold_branch_pins {endpoint} {
  set pins {}
  set points {}
  set ends [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 0] {
    foreach point [lrange [get_property $end points] 1 end] {
      lappend points [get_full_name [get_property $point pin]]
    }
  }
  foreach name $points {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] eq "input" &&
        ![get_property $pin is_register_clock]} {
      set pins [linsert $pins 0 $name]
    }
  }
  return $pins
}

# A chain of delay cells ahead of the first pin back from the endpoint
# that can take it: returns the number of cells, 0 where no pin can.
proc hold_branch_insert {endpoint cell count delay_slow setup_margin serial} {
  foreach pin [hold_branch_pins $endpoint] {
    if {[hold_branch_slack $pin slack_max] < $setup_margin + $count * $delay_slow} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set dbu  [[[ord::get_db] getTech] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set setup [hold_branch_slack $pin slack_max]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
        -buffer_name hold_branch_${serial}_${i}_ -net_name hold_branch_${serial}_${i}_net
    }
    puts [format "Hold branch: %d %s ahead of %s for %s, setup at the pin %.1f ps before" \
      $count [get_name $cell] $pin $endpoint $setup]
    return $count
  }
  return 0
}

proc repair_hold_on_branches {hold_margin setup_margin delay_cell delay_fast delay_slow {cells_per_endpoint 4}} {
  set cell [lindex [get_lib_cells -quiet $delay_cell] 0]
  if {$cell eq ""} {
    error "hold branch repair: no cell $delay_cell"
  }
  # Endpoints and their shortfalls are read in full before any cell goes
  # in, since an edit of the netlist invalidates the paths found.
  # A pin's slack is read only once the paths are let go: reading it can
  # search again and invalidate them.
  set endpoints {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $hold_margin -sort_by_slack] {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
  set shortfalls [dict create]
  foreach endpoint $endpoints {
    if {![dict exists $shortfalls $endpoint]} {
      dict set shortfalls $endpoint [expr {$hold_margin - [hold_branch_slack $endpoint slack_min]}]
    }
  }
  set added  0
  set left   {}
  set serial 0
  dict for {endpoint shortfall} $shortfalls {
    set count [expr {min($cells_per_endpoint, int(ceil($shortfall / $delay_fast)))}]
    set done  [hold_branch_insert $endpoint $cell $count $delay_slow $setup_margin $serial]
    incr serial
    incr added $done
    if {$done == 0} {
      lappend left [format "%s %.1f" $endpoint [expr {$hold_margin - $shortfall}]]
    }
  }
  # Netlist edits can leave the timer's worst-slack record stale (run T31:
  # -6.6 ns reported at a D pin whose own slack read +128 ps): time again
  # in full.
  sta::find_timing_cmd 1
  puts [format "Hold branch: %d endpoints under %.1f ps, %d cells added, %d without a pin that takes them%s" \
    [dict size $shortfalls] $hold_margin $added [llength $left] \
    [expr {[llength $left] ? ": [join $left {, }]" : ""}]]
  return $added
}
