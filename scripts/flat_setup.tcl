# ============================================================================
# flat_setup.tcl : flat top and slice netlists in sta
# ============================================================================

# Sourced by flat_timing.tcl and check_shift_offsets.tcl once each has set
# its key.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/iseq_top/settings.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Output of a body, with a line for any error it raised, since sta's own
# with_output_to_variable returns the error as its result
proc captured {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$code == 1} {
    append text "Error: $result\n"
  }
  return $text
}

proc not_run {reason} {
  global key
  puts "error: $reason"
  puts "FAIL $key not run, $reason"
  exit 1
}

# Inputs
set sdc_dir [setting SDC_DIR $project_dir/constraints/iseq_top]
set missing {}
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  not_run "missing [join $missing {, }]"
}

# Slices g and g+4 form shift group g
set slice_group [dict create]
foreach {row names} $slice_rows {
  set group 0
  foreach name $names {
    dict set slice_group $name $group
    incr group
  }
}

# ============================================================================
# Sessions
# ============================================================================

# Folder of the sessions' logs, which FLAT_WORK names
proc session_work {} {
  if {![info exists ::env(FLAT_WORK)]} {
    not_run "FLAT_WORK names no folder for the sessions"
  }
  file mkdir $::env(FLAT_WORK)
  return $::env(FLAT_WORK)
}

# Each mode and corner gets an sta session of its own, because with several
# corners loaded the generated clocks take one corner's source latency at
# every corner. Returns the exit status and minutes of each session.
proc run_sessions {script work sessions} {
  set limit   [setting FLAT_SESSIONS 2]
  set timeout [setting FLAT_TIMEOUT 7200]
  set ::sessions_ended 0
  set ::session_status [dict create]
  set started 0
  foreach session $sessions {
    lassign $session mode corner
    while {$started - $::sessions_ended >= $limit} {
      vwait ::sessions_ended
    }
    set name ${mode}_$corner
    set ::env(FLAT_MODE)   $mode
    set ::env(FLAT_CORNER) $corner
    set log  [open $work/$name.log w]
    set pipe [open "|[list timeout $timeout sta -no_splash -threads 4 -exit $script] 2>@1" r]
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list session_output $pipe $log $name [clock seconds]]
    incr started
    puts "session $name started, log $work/$name.log"
  }
  while {$::sessions_ended < $started} {
    vwait ::sessions_ended
  }
  unset ::env(FLAT_MODE) ::env(FLAT_CORNER)
  return $::session_status
}

proc session_output {pipe log name start} {
  puts -nonewline $log [read $pipe]
  if {![eof $pipe]} {
    return
  }
  fconfigure $pipe -blocking 1
  set status 0
  if {[catch {close $pipe} message options]} {
    set code   [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
  }
  close $log
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  puts [format "session %s ended with status %d after %.1f minutes" $name $status $minutes]
  dict set ::session_status $name [list $status $minutes]
  incr ::sessions_ended
}

# Log of a finished session, and what kept it from completing
proc session_log {work name status} {
  lassign [dict get $status $name] code minutes
  set channel [open $work/$name.log]
  set text    [read $channel]
  close $channel
  set problems {}
  if {$code == 124} {
    lappend problems [format "%s: timed out after %.0f minutes" $name $minutes]
  } elseif {$code != 0} {
    lappend problems "$name: session ended with status $code"
  }
  if {![regexp -line {^SESSION COMPLETE$} $text]} {
    lappend problems "$name: session incomplete"
  }
  foreach line [regexp -all -inline -line {^PROBLEM .*$} $text] {
    lappend problems "$name: [string range $line 8 end]"
  }
  return [list $text $problems]
}

proc report_problems {problems} {
  foreach problem [lrange $problems 0 29] {
    puts "problem: $problem"
  }
  if {[llength $problems] > 30} {
    puts "problem: ... [expr {[llength $problems] - 30}] more"
  }
}

# ============================================================================
# Flat design
# ============================================================================

# Messages of the tool that name a fault
proc faults {stage messages} {
  set found {}
  foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend found "$stage: $line"
    }
  }
  return $found
}

# The kit's clock gate passes no rising edge while case analysis holds its
# enable high, because the condition on one falling arc makes the timer
# disable the unconditional arc. The session reads a copy of the sequential
# library without that condition.
proc mended_library {file work} {
  set channel [open $file]
  set text    [read $channel]
  close $channel
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set copy $work/[file tail $file]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "[file tail $file]: $count clock gate arcs made unconditional"
  return $copy
}

# The top's file goes first. It makes the network of each net that crosses
# a slice edge, and each slice's file then adds the part inside the slice,
# which a later top file would drop again.
proc read_parasitics {} {
  global slice_group
  set start [clock seconds]
  set messages [captured {
    read_spef $::env(TOP_SPEF)
    dict for {name group} $slice_group {
      read_spef -path $name $::env(SLICE_SPEF)
    }
  }]
  puts -nonewline $messages
  puts "parasitics read in [expr {[clock seconds] - $start}] s"
  return [faults parasitics $messages]
}

proc read_flat_design {mode corner} {
  global sdc_dir slice_group slice_master
  set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process  [dict get {slow SS fast FF} $corner]
  set work     [file normalize [setting FLAT_WORK .]]/${mode}_$corner
  set problems {}
  file mkdir $work

  # Libraries
  # RVT buffers serve only as the port drivers that the constraints name.
  suppress_msg 1212
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty [mended_library $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib $work]
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz

  # Netlists
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  set messages [captured {
    link_design iseq_top
  }]
  puts -nonewline $messages
  lappend problems {*}[faults link $messages]

  # Every slice copy must be the slice's netlist, not a black box
  set copies 0
  set children [[sta::top_instance] child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    if {[[$child cell] name] eq $slice_master} {
      incr copies
      if {![dict exists $slice_group [get_full_name $child]]} {
        lappend problems "[get_full_name $child] is a slice the floorplan does not list"
      }
    }
  }
  $children finish
  dict for {name group} $slice_group {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL"} {
      lappend problems "no slice instance $name"
    } elseif {[$instance is_leaf]} {
      lappend problems "$name is a leaf cell [[$instance cell] name], not the slice netlist"
    }
  }
  puts "slice copies: $copies"

  # Taps, fill and decaps have no timing view and connect no signal
  set unlinked  {}
  set physical  0
  set leaves    0
  foreach instance [sta::network_leaf_instances] {
    incr leaves
    if {[$instance liberty_cell] ne "NULL"} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$instance cell] name]]} {
      incr physical
    } else {
      lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
    }
  }
  puts "leaf instances: $leaves, physical only $physical, without a timing view [llength $unlinked]"
  foreach instance [lrange $unlinked 0 9] {
    lappend problems "no timing view for $instance"
  }

  # A design that did not link is not timed
  if {[llength $problems] > 0} {
    foreach problem $problems {
      puts "PROBLEM $problem"
    }
    exit 1
  }

  # Parasitics
  # Each slice copy takes the slice's own extraction under its path.
  lappend problems {*}[read_parasitics]

  # Constraints
  # The port budgets count from the mean clock arrival once the tree is
  # built, and the flag tells the constraints so.
  set ::clock_tree_built 1
  set messages [captured {
    read_sdc $sdc_dir/$mode.sdc
  }]
  puts -nonewline $messages
  lappend problems {*}[faults constraints $messages]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  puts "mode $mode, corner $corner ($process), clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

  # Once the constraints have asked for an arrival, the timer keeps each
  # net's reduced parasitics, which their later port loads do not reach, so
  # the parasitics are read again.
  lappend problems {*}[read_parasitics]

  # Annotation
  # A driver without a load, such as an unused input port, has no net to
  # extract. A driver that reaches some loads without parasitics is where
  # a slice's part of a net was not joined to the top's.
  set messages [captured {
    report_parasitic_annotation -report_unannotated
  }]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} \
          $messages -> none partial]} {
    lappend problems "parasitics: no annotation report"
  } else {
    puts "drivers without parasitics: $none, with some loads outside them: $partial"
    if {$partial > 0} {
      lappend problems "parasitics: $partial drivers reach loads without parasitics"
    }
  }
  set unannotated {}
  foreach line [lrange [split $messages \n] 1 end] {
    if {[regexp {^Found} $line]} {
      break
    }
    set name [string trim $line]
    set pin  [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend unannotated $name
      continue
    }
    set loads 0
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
    if {$loads > 0} {
      lappend unannotated $name
    }
  }
  puts "drivers without parasitics and with loads: [llength $unannotated]"
  foreach name [lrange $unannotated 0 9] {
    lappend problems "parasitics: no parasitics for the net of $name"
  }

  # Constraint coverage
  # In func and mbist the paths through the lockup latches are false
  # (lockup_mission.sdc), so the scan inputs that the latches feed, 24 on
  # the top, have no constrained path there. check_setup also lists an
  # endpoint whose only paths start at an unclocked input bounded by
  # set_max_delay (in func, u_mbist_mode_sync's first stage from
  # mbist_mode, T30c); such an endpoint counts as constrained when the
  # timer finds a path delay check at it. Every other unconstrained
  # endpoint is a problem.
  set messages [captured {
    check_setup -verbose -unconstrained_endpoints -no_clock
  }]
  puts -nonewline $messages
  set lines    [split $messages \n]
  set kept     {}
  set excused  0
  set bounded  0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      lappend kept $line
      continue
    }
    set others {}
    while {[regexp {^\s+(\S+)$} [lindex $lines [expr {$index + 1}]] -> name]} {
      incr index
      if {$mode in {func mbist} && [lockup_scan_input $name]} {
        incr excused
      } elseif {[bounded_by_max_delay $name]} {
        incr bounded
      } else {
        lappend others $name
      }
    }
    if {[llength $others] > 0} {
      lappend kept "Warning: [llength $others] unconstrained endpoints other than the lockup latches'\
        scan inputs, [lindex $others 0] first"
    }
  }
  puts "unconstrained scan inputs behind the lockup latches, false in $mode: $excused"
  puts "endpoints that check_setup lists and a set_max_delay bounds: $bounded"
  lappend problems {*}[faults check_setup [join $kept \n]]
  return $problems
}

# Whether the timer finds a path delay (set_max_delay) check at an endpoint
proc bounded_by_max_delay {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    return 0
  }
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count 4] {
    if {[$path_end is_path_delay]} {
      return 1
    }
  }
  return 0
}

# Whether an endpoint is a scan input that a lockup latch drives, through
# buffers at most
proc lockup_scan_input {name} {
  if {![string match */SI $name]} {
    return 0
  }
  set pin [sta::find_pin $name]
  for {set depth 0} {$pin ne "NULL" && $depth < 8} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
      -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set driver [lindex $drivers 0]
    if {[string match u_lockup_group*/Q [get_full_name $driver]]} {
      return 1
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] \
      -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin [lindex $inputs 0]
  }
  return 0
}
