# ============================================================================
# scan_stitch.tcl : top scan segments stitched by placement
# ============================================================================

# The RTL joins chain k from its source, scan_in[k] for group 0 and the
# lockup latch of group g-1 otherwise, to slice g through the group's scan
# isolation cell, and the group's own flops are stitched in between source
# and cell, so that the slice pin keeps its RTL driver. They are ordered north channel west to
# east, spine east to west and south channel west to east, so that each
# chain's equal piece of that order crosses a row of slices at most once.

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Centre of a port, pin or instance
proc location_of {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The spine lies between the rows of slices.
set north_names [dict get $slice_rows north]
set south_names [dict get $slice_rows south]
set spine_bottom [[[$block findInst [lindex $south_names 0]] getBBox] yMax]
set spine_top    [[[$block findInst [lindex $north_names 0]] getBBox] yMin]

# Scan flops of each group, by their clock net
source $flow_dir/iseq_top/groups.tcl
set group_of_clock [shift_group_clocks]
set group_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    dict lappend group_flops [dict get $group_of_clock [$clock getName]] $inst
  }
}

set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-6s %-6s %-6s %-12s %s" chain group flops length_um "source -> first ... last -> slice"]

set total_length 0
for {set group 0} {$group < [llength $north_names]} {incr group} {
  set slice [$block findInst [lindex $north_names $group]]

  # Flops of the group, in bands
  set bands [dict create north {} spine {} south {}]
  foreach inst [dict get $group_flops $group] {
    lassign [location_of $inst] x y
    set band [expr {$y >= $spine_top ? "north" : ($y <= $spine_bottom ? "south" : "spine")}]
    dict lappend bands $band [list $inst $x $y]
  }
  set order [concat \
    [lsort -integer -index 1 [dict get $bands north]] \
    [lsort -integer -decreasing -index 1 [dict get $bands spine]] \
    [lsort -integer -index 1 [dict get $bands south]]]
  set count [llength $order]

  set pieces {}
  for {set piece 0} {$piece < $scan_chains} {incr piece} {
    lappend pieces [lrange $order [expr {$piece * $count / $scan_chains}] \
      [expr {($piece + 1) * $count / $scan_chains - 1}]]
  }

  # Source and isolation cell input of each chain
  set ends {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set cell [$block findInst [format {g_scan_isolate\[%d\].g_bit\[%d\].u_cell} $group $chain]]
    if {$cell eq "NULL"} {
      error "no scan isolation cell for group $group chain $chain"
    }
    set pin [$slice findITerm "$scan_in_port\[$chain\]"]
    if {[[$cell findITerm Y] getNet] ne [$pin getNet]} {
      error "[$cell getName] does not drive [$slice getName]/[[$pin getMTerm] getName]"
    }
    set sink   [$cell findITerm A]
    set net    [$sink getNet]
    set source [lindex [concat [$net getBTerms] [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {set iterm} else continue
    }]] 0]
    lappend ends [list $sink $net [location_of $source] [location_of $sink] $cell]
  }

  # Each chain takes the free piece and direction of least detour.
  set free [lsearch -all $pieces *]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $ends $chain] sink net from to cell
    set best {}
    foreach index $free {
      set piece [lindex $pieces $index]
      foreach flops [list $piece [lreverse $piece]] {
        set first [lrange [lindex $flops 0] 1 2]
        set last  [lrange [lindex $flops end] 1 2]
        set cost  [expr {[distance $from $first] + [distance $last $to]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $flops]
        }
      }
    }
    lassign $best cost index flops
    set free [lsearch -all -inline -not -exact $free $index]

    # Source, the group's flops, then the isolation cell of slice g
    $sink disconnect
    set source_net [$net getName]
    set length 0
    set point  $from
    foreach entry $flops {
      lassign $entry inst x y
      set net [chain_flop $net $inst]
      set length [expr {$length + [distance $point [list $x $y]]}]
      set point  [list $x $y]
    }
    $sink connect $net
    set length [expr {($length + [distance $point $to]) / double($dbu)}]
    set total_length [expr {$total_length + $length}]

    puts $report [format "%-6d %-6d %-6d %-12.1f %s -> %s ... %s -> %s" $chain $group \
      [llength $flops] $length $source_net [[lindex $flops 0 0] getName] \
      [[lindex $flops end 0] getName] [$cell getName]/A]
    foreach entry $flops {
      puts $report "       [[lindex $entry 0] getName]"
    }
  }
}
close $report

puts [format "Top scan segments: %d groups of %d chains, %.0f um in all, order in %s" \
  [llength $north_names] $scan_chains $total_length $build_dir/scan_chains.rpt]
