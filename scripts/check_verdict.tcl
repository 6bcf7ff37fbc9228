# ============================================================================
# check_verdict.tcl : verdict lines of the project's OpenROAD checks
# ============================================================================

# Sourced by check_floorplan.tcl and check_gate.tcl. Each item prints PASS
# or FAIL with up to twenty of its problems, and counts its failure.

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
