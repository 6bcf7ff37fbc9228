# ============================================================================
# check_shift_offsets.tcl : shift clock offsets of the four groups
# ============================================================================

# Run as: TOP_NETLIST=FILE TOP_SPEF=FILE SLICE_NETLIST=FILE SLICE_SPEF=FILE
#         FLAT_WORK=DIR [SDC_DIR=DIR] [FLAT_SESSIONS=2]
#         sta -no_splash -exit scripts/check_shift_offsets.tcl
# The script starts one session of itself for each corner.

set key shift_group_offsets
source [file join [file dirname [file normalize [info script]]] flat_setup.tcl]

set corners {slow fast}
set offset  1250.0
set window  150.0
set groups  {0 1 2 3}

# ============================================================================
# Session of one corner
# ============================================================================

# Pin transition at which a register takes its data. A latch takes it when
# it closes, on the edge opposite to the one that opens it.
proc active_transition {vertex} {
  set transition ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role ni {"Reg Clk to Q" "Latch En to Q"}} {
      continue
    }
    set from [[lindex [$edge timing_arcs] 0] from_edge_name]
    if {$role eq "Latch En to Q"} {
      set from [dict get {rise fall fall rise} $from]
    }
    set transition $from
  }
  $edges finish
  return $transition
}

# {clock arrival} of every shift clock at a vertex, in ps. Each arrival is
# taken midway between its early and late values, as the port budgets take
# it, so that the derates count as no offset.
proc shift_arrivals {vertex transition} {
  set bounds [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (shift_clk\d) [v^] \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {[dict exists $bounds $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $bounds $clock $side]]
      }
      dict set bounds $clock $side $time
    }
    $paths finish
  }
  set arrivals {}
  dict for {clock times} $bounds {
    lappend arrivals $clock [expr {([dict get $times min] + [dict get $times max]) / 2.0}]
  }
  return $arrivals
}

if {[info exists ::env(FLAT_MODE)]} {
  set corner $::env(FLAT_CORNER)
  foreach problem [read_flat_design shift $corner] {
    puts "PROBLEM $problem"
  }
  sta::find_timing_cmd 1

  # Registers by group
  # A slice's registers must see its group's clock, and a top register
  # joins the group whose clock reaches it.
  set members    [dict create]
  set slices     [dict create]
  set outside    {}
  set arcless    0
  set macros     0
  set misplaced  {}
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[string match fakeram* [[$instance cell] name]]} {
      incr macros
      continue
    }
    set vertex     [lindex [$pin vertices] 0]
    set transition [active_transition $vertex]
    if {$transition eq ""} {
      incr arcless
      continue
    }
    set name     [get_full_name $pin]
    set arrivals [shift_arrivals $vertex $transition]
    set slice    [lindex [split $name /] 0]
    set expected [expr {[dict exists $slice_group $slice] ? [dict get $slice_group $slice] : ""}]
    if {[dict size $arrivals] == 0} {
      if {$expected ne ""} {
        lappend misplaced "$name sees no shift clock"
      } else {
        lappend outside $name
      }
      continue
    }
    if {[dict size $arrivals] > 1} {
      lappend misplaced "$name sees [join [dict keys $arrivals] { and }]"
      continue
    }
    lassign $arrivals clock arrival
    set group [string index $clock end]
    if {$expected ne "" && $group != $expected} {
      lappend misplaced "$name sees $clock, but its slice is in group $expected"
      continue
    }
    dict lappend members $group [list $arrival $name]
    if {$expected ne ""} {
      dict incr slices $slice
    }
  }
  puts "registers outside the shift groups: [llength $outside], without an output arc $arcless, SRAMs $macros"
  foreach name [lrange $outside 0 4] {
    puts "  $name"
  }
  dict for {slice group} $slice_group {
    set count [expr {[dict exists $slices $slice] ? [dict get $slices $slice] : 0}]
    puts "slice $slice: $count registers in group $group"
    if {$count == 0} {
      puts "PROBLEM $slice has no register on a shift clock"
    }
  }
  foreach problem [lrange $misplaced 0 19] {
    puts "PROBLEM $problem"
  }
  if {[llength $misplaced] > 20} {
    puts "PROBLEM ... [expr {[llength $misplaced] - 20}] more registers outside their group"
  }

  # Offsets from group 0's mean
  if {![dict exists $members 0]} {
    puts "PROBLEM group 0 has no register"
    exit 1
  }
  set times     [lmap member [dict get $members 0] {lindex $member 0}]
  set reference [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach group $groups {
    if {![dict exists $members $group]} {
      puts "PROBLEM group $group has no register"
      continue
    }
    set target [expr {$reference + $group * $offset}]
    set times  {}
    set worst  0.0
    set worst_pin ""
    foreach member [dict get $members $group] {
      lassign $member arrival name
      lappend times $arrival
      if {abs($arrival - $target) >= abs($worst)} {
        set worst     [expr {$arrival - $target}]
        set worst_pin $name
      }
    }
    puts [format "GROUP %s %d %d %.1f %.1f %.1f %.1f %.1f %s" $corner $group [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] $target $worst $worst_pin]
  }
  puts "SESSION COMPLETE"
  exit 0
}

# ============================================================================
# Sessions
# ============================================================================

set work [session_work]

set sessions [lmap corner $corners {list shift $corner}]
set status   [run_sessions [file normalize [info script]] $work $sessions]

# ============================================================================
# Summary
# ============================================================================

set problems {}
set worst    ""
puts ""
puts [format "%-6s %-5s %6s %10s %10s %10s %10s %10s  %s" corner group flops "mean ps" "min ps" \
  "max ps" "target ps" "worst ps" "worst flop"]
foreach corner $corners {
  set name shift_$corner
  lassign [session_log $work $name $status] text found
  lappend problems {*}$found
  foreach group $groups {
    set pattern "^GROUP $corner $group (\\d+) (\\S+) (\\S+) (\\S+) (\\S+) (\\S+) (\\S+)$"
    if {![regexp -line $pattern $text -> count mean low high target deviation pin]
        || ![string is double -strict $deviation]} {
      lappend problems "$name: no figures for group $group"
      continue
    }
    puts [format "%-6s %-5d %6d %10.1f %10.1f %10.1f %10.1f %+10.1f  %s" $corner $group $count \
      $mean $low $high $target $deviation $pin]
    if {$worst eq "" || abs($deviation) > abs([lindex $worst 0])} {
      set worst [list $deviation $corner $group]
    }
  }
}
puts ""

report_problems $problems

if {$worst eq ""} {
  puts "FAIL $key not run, no session gave a result"
  exit 1
}
lassign $worst deviation corner group
set figure [format "%.1f ps worst deviation (group %d at %s), limit %.0f ps" \
  [expr {abs($deviation)}] $group $corner $window]
if {[llength $problems] > 0} {
  puts "FAIL $key $figure, [llength $problems] problems"
  exit 1
}
if {abs($deviation) > $window} {
  puts "FAIL $key $figure"
  exit 1
}
puts "PASS $key $figure"
exit 0
