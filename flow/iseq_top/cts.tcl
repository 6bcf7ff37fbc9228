# ============================================================================
# cts.tcl : group clock trees and slice clock taps
# ============================================================================

set closure_stage 1
source [file dirname [file dirname [file normalize [info script]]]]/stage.tcl
source $flow_dir/iseq_top/clock_reports.tcl

open_stage 6_place.odb
set_wire_rc -clock -layer $clock_tree_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]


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

# The APB multiplexer's test input leaves group 0's net as well. In the
# test modes the APB registers take group 0's clock through it and then the
# pclk tree, so it is tapped from group 0's tree below, ahead of the group's
# registers by the pclk tree's insertion.
set apb_test_pin [[$block findInst $apb_clock_mux] findITerm B1]
$apb_test_pin disconnect

# ============================================================================
# Register trees
# ============================================================================

# The builder's own tree, with a buffer at least every tree_buffer_distance
# along its wires (see the closure settings)
clock_tree_synthesis \
  -root_buf                 $clock_root_buffer \
  -buf_list                 $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size     $max_fanout \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -distance_between_buffers $tree_buffer_distance

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ============================================================================
# Leaf reach
# ============================================================================

# The builder's clusters left a few sinks of the bus register trees up to
# 100 um from their leaf buffer, whose clock pins then broke the clock slew
# limit. Such sinks get a clock buffer here, ahead of the balancing below,
# one for each group of them within the reach of its first sink, at the
# group's centre. Added after routing instead, the buffer's net had no
# parasitics while hold was repaired, and its sinks came 60 ps later once
# routed. One buffer at the centre of all of a leaf's far sinks stood 88
# um from two of them in T19, whose clock slew read 62 ps at TT. Each buffer
# is the leaf buffer's sibling, fed from the leaf's own input: hung below
# the leaf in T19, it put the loader's registers a buffer deeper than their
# group, and they stood 40.5 ps after the top's mean at SS once extracted.
proc iterm_distance {first second} {
  global dbu
  lassign [[$first getInst] getLocation] first_x first_y
  lassign [[$second getInst] getLocation] second_x second_y
  expr {(abs($first_x - $second_x) + abs($first_y - $second_y)) / double($dbu)}
}

set leaf_buffers 0
set reach_master [$db findMaster $clock_root_buffer]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [iterm_distance $iterm $driver] > $leaf_reach} {
      lappend far $iterm
    }
  }
  while {[llength $far] > 0} {
    set group {}
    set rest  {}
    foreach iterm $far {
      if {[iterm_distance $iterm [lindex $far 0]] <= $leaf_reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name   clkbuf_reach_$leaf_buffers
    set buffer [odb::dbInst_create $block $reach_master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {round($sum_x / double([llength $group]))}] \
      [expr {round($sum_y / double([llength $group]))}]
    $buffer setPlacementStatus PLACED
    puts [format "Leaf %s: %d sinks over %.0f um from its buffer take %s from %s" [$net getName] \
      [llength $group] $leaf_reach $name [$parent getName]]
    incr leaf_buffers
    set far $rest
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "Leaf reach buffers: $leaf_buffers"

# ============================================================================
# Common root
# ============================================================================

# The tree builder balances clk's latency by delay buffers, some of them
# between the clk port and the group multiplexers. Those sit on clk's path
# alone, so in the test modes, where the multiplexers pass the test clocks,
# the groups lost that balance: in T12's capture mode group 0's registers
# came 92 ps before group 3's, and the APB registers 192 ps before the core
# end they feed. Such buffers are taken out, so that clk reaches the four
# multiplexers together, and the groups are balanced below, after the
# multiplexers, on the path that every mode shares.
proc bypass_buffer {inst} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

set root_delay_buffers {}
foreach mux $group_muxes {
  set net [[[$block findInst $mux] findITerm A1] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      error "clk reaches $mux through [$inst getName], which is no buffer"
    }
    if {[string match delaybuf_* [$inst getName]] && [$inst getName] ni $root_delay_buffers} {
      lappend root_delay_buffers [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
foreach name $root_delay_buffers {
  bypass_buffer [$block findInst $name]
}
puts "Delay buffers taken out between clk and the multiplexers: [llength $root_delay_buffers]"
estimate_parasitics -placement
sta::find_timing_cmd 1
foreach mux $group_muxes {
  puts [format "clk at %s/A1: %.1f ps at slow" $mux [clock_arrival [sta::find_pin $mux/A1] clk slow]]
}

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

# The slowest group sets the target, but a group that has just taken a
# buffer does not: a buffer is about 17 ps at SS against a tolerance of 8,
# so such a group can overshoot, and in the tree of run T18 each overshoot
# raised the target for the others until every group stood about 100 ps
# later than T16's.
set balance_buffers 0
set buffered {}
for {set round 0} {$round < $group_balance_rounds} {incr round} {
  set means   [group_means]
  set settled [lmap mux $group_muxes mean $means {expr {$mux in $buffered ? [continue] : $mean}}]
  set slowest [tcl::mathfunc::max {*}[expr {[llength $settled] ? $settled : $means}]]
  puts "Group insertion at slow: [lmap mean $means {format %.1f $mean}], target [format %.1f $slowest]"
  set inserted 0
  set buffered {}
  foreach mux $group_muxes mean $means {
    if {$slowest - $mean <= $group_tolerance} {
      continue
    }
    lappend buffered $mux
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
# Clock taps
# ============================================================================

# Each slice gets a tap at its clock pin, fed from the tree net ahead of its
# group's clock gates whose estimated arrival at the pin is nearest the
# target. The estimate is the net's driver arrival, the tap's delay and the
# distance at the rate measured on the tree. Each later pass corrects a
# slice by the error of the one before, or tries another net where that
# error was too large, and every slice keeps the net with which it came
# nearest its target. A tap takes about 85 ps at SS from its clock input to
# the slice pin, where a buffer took 20.
set buffer_delay  85.0
set wire_delay    0.12

# Each tap is a clone of its group's clock gate, with the gate's enable and
# test enable, so that a slice or the APB registers never take an edge while
# their group's gate is closed. A slice's tap is a stronger gate than the
# group's, since its clock pin carries 12.7 fF. The taps take their clock from the tree
# ahead of the gates, whose own clones sit too deep in the tree for a slice.
proc group_gate {group} {
  [ord::get_db_block] findInst u_test_control.u_group${group}_gate.u_cell
}

proc create_tap {name group master} {
  set block [ord::get_db_block]
  set gate  [group_gate $group]
  set tap   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach pin {ENA SE} {
    [$tap findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  return $tap
}

# Error left once delay_tap below has put its buffers ahead of a tap that
# is early by more than half a buffer. A late tap keeps its error, so taps
# are chosen by this figure: T19's taps, chosen by the plain error, stood 7
# to 26 ps late at SS.
proc padded_error {error} {
  global tap_delay_step tap_delay_limit
  if {$error >= -$tap_delay_step / 2.0} {
    return $error
  }
  set buffers [expr {min($tap_delay_limit, int(ceil((-$error - $tap_delay_step / 2.0) / $tap_delay_step)))}]
  expr {$error + $buffers * $tap_delay_step}
}

# Moves a tap's clock input to another net of the tree
proc retap {tap net} {
  [$tap findITerm CLK] disconnect
  [$tap findITerm CLK] connect $net
}

# Tree net whose estimated arrival at a tap placed at x, y, padded as
# above, is nearest the target, among nets not excluded and within reach
proc nearest_tree_net {nets x y target excluded reach} {
  global buffer_delay wire_delay dbu
  set best ""
  set best_error Inf
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getName] in $excluded} {
      continue
    }
    set arrival [clock_arrival [sta::find_pin [$driver getName]] clk slow]
    if {$arrival eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set error [expr {abs([padded_error [expr {$arrival + $buffer_delay + $wire_delay * $distance - $target}]])}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# ============================================================================
# Late port leaves
# ============================================================================

# The loader's registers stand at the west end of group 3's tree, whose
# gate sits 150 um east of them, and reach them through two more buffer
# levels and long leaf wires. In T19 they stood 40.5 ps after the clock's
# mean at SS once extracted, where the tree stage had estimated 25.5, and
# their input paths could not take at SS the hold delay that they needed at
# FF. Every leaf that clocks a port register later than the threshold is
# therefore moved to a tap of its own, a clone of its group's gate beside
# the leaves, fed from the group's tree ahead of the gates so that their
# registers meet the clock's mean, and padded by buffers while early.
proc leaf_sinks {leaves} {
  set pins {}
  foreach leaf $leaves {
    lappend pins {*}[tree_sinks [list [[$leaf findITerm Y] getNet]]]
  }
  return $pins
}

sta::find_timing_cmd 1
lassign [arrival_spread [clock_registers clk] clk slow] count clk_mean
set net_group [dict create]
foreach mux $group_muxes group {0 1 2 3} {
  foreach net [group_nets $mux] {
    dict set net_group [$net getName] $group
  }
}
set late_leaves [dict create]
foreach pin [dict values [port_registers $clk_port_pattern]] {
  if {[clock_arrival $pin clk slow] - $clk_mean <= $port_late_threshold} {
    continue
  }
  set net    [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clkbuf_(leaf|reach)_} [[$driver getInst] getName]]
      || ![dict exists $net_group [$net getName]]} {
    continue
  }
  set group [dict get $net_group [$net getName]]
  if {![dict exists $late_leaves $group] || [$driver getInst] ni [dict get $late_leaves $group]} {
    dict lappend late_leaves $group [$driver getInst]
  }
}

# Leaves are taken together while within the leaf reach of a cluster's
# first leaf, so that one tap serves each place.
set clusters {}
dict for {group leaves} $late_leaves {
  while {[llength $leaves] > 0} {
    lassign [[lindex $leaves 0] getLocation] first_x first_y
    set near {}
    set rest {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      if {(abs($x - $first_x) + abs($y - $first_y)) / double($dbu) <= $leaf_reach} {
        lappend near $leaf
      } else {
        lappend rest $leaf
      }
    }
    lappend clusters [list $group $near]
    set leaves $rest
  }
}

set late_taps 0
foreach cluster $clusters {
  lassign $cluster group leaves
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set tap_x [expr {round($sum_x / double([llength $leaves]))}]
  set tap_y [expr {round($sum_y / double([llength $leaves]))}]
  set tap [create_tap late_leaf_tap_$late_taps $group $slice_tap_master]
  set tap_net [odb::dbNet_create $block late_leaf_clock_$late_taps]
  $tap_net setSigType CLOCK
  [$tap findITerm GCLK] connect $tap_net
  set parents {}
  foreach leaf $leaves {
    lappend parents [[$leaf findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $tap_net
  }
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement

  set nets [ungated_nets [lindex $group_muxes $group]]
  set rejected {}
  set correction 0.0
  set nearest {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    sta::find_timing_cmd 1
    set best [nearest_tree_net $nets $tap_x $tap_y [expr {$clk_mean - $correction}] $rejected \
      $port_late_reach]
    if {$best eq ""} {
      break
    }
    retap $tap $best
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    lassign [arrival_spread [leaf_sinks $leaves] clk slow] sinks mean
    set error [expr {$mean - $clk_mean}]
    puts [format "Late leaf tap %d pass %d: %d sinks at %6.1f ps, clock mean %6.1f, from %s" \
      $late_taps $pass $sinks $mean $clk_mean [$best getName]]
    if {$nearest eq "" || abs([padded_error $error]) < abs([padded_error [lindex $nearest 1]])} {
      set nearest [list [$best getName] $error]
    }
    if {abs([padded_error $error]) <= $tap_delay_step / 2.0} {
      break
    }
    set correction [expr {$correction + $error}]
    lappend rejected [$best getName]
  }
  # A tap that cannot come near the mean is taken out again, and its
  # leaves stay as the tree builder left them.
  if {$nearest eq "" || abs([padded_error [lindex $nearest 1]]) > $slice_tap_tolerance} {
    foreach leaf $leaves parent $parents {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $parent
    }
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    estimate_parasitics -placement
    puts [format "Late leaves %s of group %d left as built: no tree net within %.0f um brings them near the clock mean (%s)" \
      [lmap leaf $leaves {$leaf getName}] $group $port_late_reach $nearest]
    continue
  }
  retap $tap [$block findNet [lindex $nearest 0]]
  estimate_parasitics -placement

  set location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
  for {set count 0} {$count < $tap_delay_limit} {incr count} {
    sta::find_timing_cmd 1
    lassign [arrival_spread [leaf_sinks $leaves] clk slow] sinks mean
    if {$mean - $clk_mean > -$tap_delay_step / 2.0} {
      break
    }
    insert_buffer -buffer_cell $tap_delay_cell -net [[[$tap findITerm CLK] getNet] getName] \
      -load_pins [get_pins [$tap getName]/CLK] -location $location \
      -buffer_name late_leaf_tap_delay${late_taps}_$count -net_name late_leaf_tap_delay${late_taps}_$count
    detailed_placement
    estimate_parasitics -placement
  }
  sta::find_timing_cmd 1
  lassign [arrival_spread [leaf_sinks $leaves] clk slow] sinks mean
  puts [format "Late leaf tap %d of group %d at (%.0f, %.0f): %s, %d sinks, from %s with %d buffers, %+.1f ps from the clock mean" \
    $late_taps $group {*}$location [lmap leaf $leaves {$leaf getName}] $sinks [lindex $nearest 0] $count \
    [expr {$mean - $clk_mean}]]
  incr late_taps
}

# A tap that takes every leaf of a branch leaves the branch's buffer driving
# nothing. T22's tree kept one such buffer, whose net had no wires and so no
# parasitics, and the hand-off's model check stopped on it. Buffers on clock
# nets that reach no pin are taken out, up the tree until none is left.
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed {}
  while {1} {
    set found {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] != 1} {
        continue
      }
      set inst [[lindex $iterms 0] getInst]
      if {[[lindex $iterms 0] isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach inst $found {
      lappend removed [$inst getName]
      bypass_buffer $inst
    }
  }
  puts "Clock buffers without loads removed: [llength $removed] [lsort $removed]"
}
remove_unloaded_clock_buffers
estimate_parasitics -placement

# ============================================================================
# Port registers
# ============================================================================

# Sign-off holds each port register within 5% of the period of its clock's
# mean arrival. T12's earliest bus register stood 28.9 ps early here and
# 45.7 ps early at sign-off, so a register earlier than the trim threshold
# gets a buffer ahead of its clock pin.
sta::find_timing_cmd 1
lassign [arrival_spread [clock_registers clk] clk slow] count clk_mean
set trimmed 0
foreach pin [dict values [port_registers $clk_port_pattern]] {
  set offset [expr {[clock_arrival $pin clk slow] - $clk_mean}]
  if {$offset >= -$port_trim_threshold} {
    continue
  }
  set name [string map {. _ [ _ ] _ $ _} [get_full_name [$pin instance]]]_clock_trim
  set location [lmap value [[sta::sta_to_db_inst [$pin instance]] getLocation] {expr {$value / double($dbu)}}]
  insert_buffer -buffer_cell $tap_delay_cell -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins $pin -location $location -buffer_name $name -net_name $name
  incr trimmed
}
detailed_placement
estimate_parasitics -placement
puts "Port registers trimmed: $trimmed, earlier than [format %.1f $port_trim_threshold] ps before clk's mean of [format %.1f $clk_mean] ps"

# ============================================================================
# Slice and APB taps
# ============================================================================

# The taps meet their groups' trees as the late leaves and the trimmed port
# registers leave them. Placed before those, in tree trial T25a, slices 0
# and 4 ended 12 ps early at SS and 10 at FF, where they had stood within
# 5.4 ps of their targets.
set correction [dict create]
set rejected   [dict create]
set nearest    [dict create]

proc slice_pin_centre {name} {
  set box [[[ord::get_db_block] findInst $name] findITerm clk]
  set box [$box getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach pass {1 2 3 4} {
  sta::find_timing_cmd 1
  set group 0
  foreach mux $group_muxes {
    set nets  [group_nets $mux]
    lassign [arrival_spread [tree_sinks $nets] clk slow] count mean
    set group_nets($group)   [ungated_nets $mux]
    set group_target($group) [expr {$mean - [dict get $slice_insertion slow]}]
    lassign [arrival_spread [tree_sinks $nets] clk fast] count fast_mean
    set group_fast_target($group) [expr {$fast_mean - [dict get $slice_insertion fast]}]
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
      set buffer_name ${name}_clock_tap
      set buffer [$block findInst $buffer_name]
      if {$buffer eq "NULL"} {
        set buffer [create_tap $buffer_name $group $slice_tap_master]
        set net    [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$buffer findITerm GCLK] connect $net
        [$slice findITerm clk] connect $net
        set outward [expr {[dict get $slice_orientation $row] eq "R0" ? -1 : 1}]
        $buffer setLocation $pin_x [expr {$pin_y + $outward * round(1.0 * $dbu)}]
        $buffer setPlacementStatus PLACED
      } else {
        [$buffer findITerm CLK] disconnect
      }

      set excluded [expr {[dict exists $rejected $name] ? [dict get $rejected $name] : {}}]
      set best [nearest_tree_net $group_nets($group) $pin_x $pin_y $target $excluded $slice_tap_reach]
      if {$best eq ""} {
        error "no tree net of group $group within $slice_tap_reach um of $name's clock pin"
      }
      [$buffer findITerm CLK] connect $best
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
      set tap [[[$block findInst ${name}_clock_tap] findITerm CLK] getNet]
      set error [expr {$arrival - $group_target($group)}]
      set padded [padded_error $error]
      if {abs($padded) > $slice_tap_tolerance} {
        dict lappend rejected $name [$tap getName]
        dict unset correction $name
      } else {
        dict set correction $name $error
      }
      if {![dict exists $nearest $name] || abs($padded) < abs([padded_error [lindex [dict get $nearest $name] 1]])} {
        dict set nearest $name [list [$tap getName] $error]
      }
      puts [format "Pass %d %-9s clock pin %6.1f ps, target %6.1f, from %s" $pass $name $arrival \
        $group_target($group) [$tap getName]]
      incr group
    }
  }
}

dict for {name tap} $nearest {
  set pin [[$block findInst ${name}_clock_tap] findITerm CLK]
  if {[[$pin getNet] getName] ne [lindex $tap 0]} {
    $pin disconnect
    $pin connect [$block findNet [lindex $tap 0]]
  }
  puts [format "Slice %-9s tapped from %s, %+.1f ps from its target" $name {*}$tap]
}

# A tap strong enough for its pin's slew is quicker than the group gate, so
# some slices find no tree net ahead of the gates late enough for their
# target. Such a tap gets buffers ahead of it, one at a time, while each
# brings the pin that it clocks nearer its targets at SS and FF, the larger
# error counting. The taps' cells take a smaller share of their SS delay at
# FF than the groups' trees with their longer wires, so that in run T24,
# balanced at SS alone, slices 0 and 4 stood 12 ps early at FF and put the
# mean that flat timing takes 13 ps before the top's registers. A buffer
# that does not bring the pin nearer is taken out again. Gives the buffers
# and the last errors at SS and FF.
proc tap_errors {pin targets} {
  sta::find_timing_cmd 1
  lmap corner {slow fast} {
    expr {[clock_arrival [sta::find_pin $pin] clk $corner] - [dict get $targets $corner]}
  }
}

proc larger_error {errors} {
  tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]
}

proc delay_tap {tap pin targets prefix} {
  global tap_delay_cell tap_delay_limit dbu
  set location [lmap value [$tap getLocation] {expr {$value / double($dbu)}}]
  set errors [tap_errors $pin $targets]
  for {set count 0} {$count < $tap_delay_limit} {incr count} {
    set input [[$tap findITerm CLK] getNet]
    insert_buffer -buffer_cell $tap_delay_cell -net [$input getName] \
      -load_pins [get_pins [$tap getName]/CLK] -location $location \
      -buffer_name ${prefix}$count -net_name ${prefix}$count
    detailed_placement
    estimate_parasitics -placement
    set trial [tap_errors $pin $targets]
    if {[larger_error $trial] < [larger_error $errors]} {
      set errors $trial
      continue
    }
    bypass_buffer [[[[$tap findITerm CLK] getNet] getFirstOutput] getInst]
    detailed_placement
    estimate_parasitics -placement
    break
  }
  list $count {*}$errors
}

estimate_parasitics -placement
foreach {row names} $slice_rows {
  set group 0
  foreach name $names {
    lassign [delay_tap [$block findInst ${name}_clock_tap] $name/clk \
      [dict create slow $group_target($group) fast $group_fast_target($group)] ${name}_tap_delay] \
      count error fast_error
    puts [format "Slice %-9s %d buffers ahead of its tap, %+.1f ps from its target at SS, %+.1f at FF" \
      $name $count $error $fast_error]
    incr group
  }
}

# ============================================================================
# APB clock tap
# ============================================================================

# The pclk tree's insertion from the multiplexer to the APB registers is
# measured on pclk, which enters the same cell. A tap beside the
# multiplexer drives its test input from group 0's tree net that brings the
# APB registers nearest group 0's insertion, trying a new net while the
# error stays over the tolerance, and keeping the best.
set apb_buffer [create_tap apb_clock_tap $apb_clock_group \
  [[[group_gate $apb_clock_group] getMaster] getName]]
set apb_net    [odb::dbNet_create $block apb_test_clock]
$apb_net setSigType CLOCK
[$apb_buffer findITerm GCLK] connect $apb_net
$apb_test_pin connect $apb_net
lassign [[$block findInst $apb_clock_mux] getLocation] mux_x mux_y
$apb_buffer setLocation $mux_x [expr {$mux_y + round(1.08 * $dbu)}]
$apb_buffer setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement

set apb_rejected {}
set apb_nearest  {}
for {set pass 1} {$pass <= 4} {incr pass} {
  sta::find_timing_cmd 1
  set apb_clock_pins {}
  foreach pin [all_registers -clock pclk -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend apb_clock_pins $pin
    }
  }
  lassign [arrival_spread $apb_clock_pins pclk slow] count apb_mean
  set apb_insertion [expr {$apb_mean - [clock_arrival [sta::find_pin $apb_clock_mux/A1] pclk slow]}]
  set apb_mux_of_group [lindex $group_muxes $apb_clock_group]
  lassign [arrival_spread [tree_sinks [group_nets $apb_mux_of_group]] clk slow] count group_mean
  set nets [ungated_nets $apb_mux_of_group]
  set target [expr {$group_mean - $apb_insertion}]
  lassign [arrival_spread $apb_clock_pins pclk fast] count apb_fast_mean
  lassign [arrival_spread [tree_sinks [group_nets $apb_mux_of_group]] clk fast] count group_fast_mean
  set fast_target [expr {$group_fast_mean - $apb_fast_mean \
    + [clock_arrival [sta::find_pin $apb_clock_mux/A1] pclk fast]}]

  set best [nearest_tree_net $nets $mux_x $mux_y $target $apb_rejected Inf]
  if {$best eq ""} {
    break
  }
  retap $apb_buffer $best
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set arrival [clock_arrival [sta::find_pin $apb_clock_mux/B1] clk slow]
  set error [expr {$arrival - $target}]
  puts [format "APB pass %d test input %6.1f ps, target %6.1f (pclk tree %5.1f ps), from %s" \
    $pass $arrival $target $apb_insertion [$best getName]]
  if {$apb_nearest eq "" || abs($error) < abs([lindex $apb_nearest 1])} {
    set apb_nearest [list [$best getName] $error]
  }
  if {abs($error) <= $slice_tap_tolerance} {
    break
  }
  lappend apb_rejected [$best getName]
}
if {$apb_nearest eq ""} {
  error "no tree net of group $apb_clock_group for the APB clock tap"
}
retap $apb_buffer [$block findNet [lindex $apb_nearest 0]]
puts [format "APB test clock tapped from %s, %+.1f ps from its target" {*}$apb_nearest]

# As at the slices, buffers go ahead of an early tap. T12's tap stayed 30 ps
# early without them.
detailed_placement
estimate_parasitics -placement
lassign [delay_tap $apb_buffer $apb_clock_mux/B1 [dict create slow $target fast $fast_target] \
  apb_clock_tap_delay] count error fast_error
puts [format "APB test clock: %d buffers ahead of its tap, %+.1f ps from its target at SS, %+.1f at FF" \
  $count $error $fast_error]

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Shift clocks
# ============================================================================

# The groups are balanced on clk at their multiplexers' functional input,
# but in shift each takes its own shift clock, from the divider or its
# lagging copy through a buffer or an inverter, and these reached the
# multiplexers unequally: on T19's final database, extracted at SS, group
# 1's 45.0 ps, group 2's 20.8 and group 3's 65.5 before group 0's, which
# set most of the shift-group offsets. The shift clocks join the session here, after the tree, and each
# early one gets buffers ahead of its multiplexer until it is within half a
# buffer of the latest.
source [file dirname $::env(SDC_FILE)]/shift_clocks.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc shift_latency {group} {
  global group_muxes
  sta::find_timing_cmd 1
  set clock  [get_clocks shift_clk$group]
  set edge   [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set pin    [sta::find_pin [lindex $group_muxes $group]/B1]
  set arrival [clock_arrival $pin shift_clk$group slow]
  if {$arrival eq ""} {
    error "shift_clk$group does not reach [get_full_name $pin]"
  }
  expr {$arrival - $edge}
}

set latencies [lmap group {0 1 2 3} {shift_latency $group}]
set latest    [tcl::mathfunc::max {*}$latencies]
puts "Shift clocks at their multiplexers at slow: [lmap value $latencies {format %.1f $value}] ps"
foreach group {0 1 2 3} {
  set mux [lindex $group_muxes $group]
  set location [lmap value [[$block findInst $mux] getLocation] {expr {$value / double($dbu)}}]
  for {set count 0} {$count < $shift_delay_limit} {incr count} {
    if {[shift_latency $group] > $latest - $tap_delay_step / 2.0} {
      break
    }
    set name shift_clk${group}_delay$count
    insert_buffer -buffer_cell $tap_delay_cell \
      -net [get_full_name [get_nets -of_objects [get_pins $mux/B1]]] \
      -load_pins [get_pins $mux/B1] -location $location -buffer_name $name -net_name $name
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "Shift clock %d: %d buffers ahead of its multiplexer, %+.1f ps from the latest" \
    $group $count [expr {[shift_latency $group] - $latest}]]
}

puts "Clock trees before repair"
report_groups
global_connect

# Timing is repaired in a session of its own, in which the constraints are
# read once with the shift clocks and the port delays of the built tree.
# Read a second time in this session, they left the shift clocks timed
# against clk.
write_db $build_dir/7_1_tree.odb
