# ============================================================================
# flat_timing.tcl : setup and hold across the flat hierarchy
# ============================================================================

# Run as: TOP_NETLIST=FILE TOP_SPEF=FILE SLICE_NETLIST=FILE SLICE_SPEF=FILE
#         FLAT_WORK=DIR [SDC_DIR=DIR] [FLAT_SESSIONS=2] [FLAT_MODES="func ..."]
#         sta -no_splash -exit scripts/flat_timing.tcl
# The script starts one session of itself for each mode and corner.

set key flat_timing
source [file join [file dirname [file normalize [info script]]] flat_setup.tcl]

set modes   {func mbist shift capture}
set corners {slow fast}

# ============================================================================
# Session of one mode and corner
# ============================================================================

if {[info exists ::env(FLAT_MODE)]} {
  set mode   $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  foreach problem [read_flat_design $mode $corner] {
    puts "PROBLEM $problem"
  }

  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-3} {
      puts "PROBLEM no constrained $check path"
      continue
    }
    set worst   [sta::time_sta_ui $worst]
    set total   [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    puts [format "RESULT %s %s %s %.1f %.1f %d" $mode $corner $check $worst $total $failing]
    foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 3 \
                           -endpoint_path_count 1 -sort_by_slack] 0 2] {
      puts [format "ENDPOINT %s %s %s %.1f %s" $mode $corner $check \
        [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
    }
  }

  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
  puts "SESSION COMPLETE"
  exit 0
}

# ============================================================================
# Sessions
# ============================================================================

set work [session_work]

# A fault run may name fewer modes, and then it cannot pass
set chosen [setting FLAT_MODES $modes]
foreach mode $chosen {
  if {$mode ni $modes} {
    not_run "no mode $mode"
  }
}

set sessions {}
foreach mode $chosen {
  foreach corner $corners {
    lappend sessions [list $mode $corner]
  }
}
set status [run_sessions [file normalize [info script]] $work $sessions]

# ============================================================================
# Summary
# ============================================================================

set problems  {}
set results   {}
set endpoints {}
foreach mode $modes {
  if {$mode ni $chosen} {
    lappend problems "mode $mode left out"
  }
}
foreach session $sessions {
  lassign $session mode corner
  set name ${mode}_$corner
  lassign [session_log $work $name $status] text found
  lappend problems {*}$found
  foreach check {setup hold} {
    if {![regexp -line "^RESULT $mode $corner $check (\\S+) (\\S+) (\\d+)$" $text -> worst total failing]
        || ![string is double -strict $worst] || ![string is double -strict $total]} {
      lappend problems "$name: no $check result"
      continue
    }
    lappend results [list $mode $corner $check $worst $total $failing]
    foreach {line slack pin} [regexp -all -inline -line "^ENDPOINT $mode $corner $check (\\S+) (\\S+)$" $text] {
      dict lappend endpoints "$mode $corner $check" [format "%.1f %s" $slack $pin]
    }
  }
}

puts ""
puts [format "%-8s %-6s %-6s %10s %12s %8s  %s" mode corner check "WNS ps" "TNS ps" failing "worst endpoints (slack ps)"]
set worst_result ""
foreach result $results {
  lassign $result mode corner check worst total failing
  set named [expr {[dict exists $endpoints "$mode $corner $check"] ? [dict get $endpoints "$mode $corner $check"] : {}}]
  puts [format "%-8s %-6s %-6s %10.1f %12.1f %8d  %s" $mode $corner $check $worst $total $failing [lindex $named 0]]
  foreach endpoint [lrange $named 1 end] {
    puts [format "%56s  %s" "" $endpoint]
  }
  if {$worst_result eq "" || $worst < [lindex $worst_result 3]} {
    set worst_result $result
  }
}
puts ""

report_problems $problems

if {$worst_result eq ""} {
  puts "FAIL $key not run, no session gave a result"
  exit 1
}
lassign $worst_result mode corner check worst total failing
set figure [format "%.1f ps worst slack (%s %s %s)" $worst $check $mode $corner]
set failing_all [tcl::mathop::+ 0 {*}[lmap result $results {lindex $result 5}]]
if {[llength $problems] > 0} {
  puts "FAIL $key $figure, [llength $problems] problems"
  exit 1
}
if {$worst < 0} {
  puts "FAIL $key $figure, $failing_all failing endpoints in all sessions"
  exit 1
}
puts "PASS $key $figure, [llength $results] checks"
exit 0
