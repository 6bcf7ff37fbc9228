# ============================================================================
# check_verdict.tcl : verdict lines of the project's OpenROAD checks
# ============================================================================

# Sourced by check_floorplan.tcl and check_gate.tcl. Each item prints PASS
# or FAIL with up to twenty of its problems, and counts its failure. The
# two checks also share the box helpers below.

set failures 0
proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  puts "FAIL $name"
  foreach problem [lrange $problems 0 19] {
    puts "     $problem"
  }
  if {[llength $problems] > 20} {
    puts "     ... [expr {[llength $problems] - 20}] more"
  }
  incr failures
}

# A database box as {x0 y0 x1 y1}
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Whether two such boxes share an area
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}
