# ============================================================================
# stage.tcl : settings, views and steps that the stages share
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set design    $::env(DESIGN)
source $flow_dir/platform.tcl
source $flow_dir/report.tcl
source $flow_dir/$design/settings.tcl

# Stages up to placement time the top on views of the placed slice, and
# the clock tree and later stages on views of the routed slice.
if {[file exists $flow_dir/$design/views.tcl]} {
  if {![info exists closure_stage]} {
    set slice_timing_views [file dirname $build_dir]/iseq_slice_views/placed
  }
  source $flow_dir/$design/views.tcl
}

if {[info exists closure_stage]} {
  source $flow_dir/$design/closure.tcl
}

# ============================================================================
# Steps that more than one stage or level takes
# ============================================================================

# Opens the synthesized netlist with the flow's constraints
proc open_netlist {design} {
  read_verilog $::build_dir/1_synth.v
  link_design $design
  read_sdc $::env(SDC_FILE)
}

# Opens the stage's input database with the flow's constraints
proc open_stage {database} {
  read_db $::build_dir/$database
  read_sdc $::env(SDC_FILE)
  apply_platform_settings
}

# Outline, rows and tracks
proc initialize_core {die core} {
  initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
  source $::platform_dir/openRoad/make_tracks.tcl
  apply_platform_settings
}

# Supply nets of every cell and macro, in one voltage domain
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Timing-driven global placement with a site of padding on each side
proc place_globally {} {
  global_placement \
    -timing_driven \
    -density  $::place_density \
    -pad_left  1 \
    -pad_right 1
}

# Estimated slack and area after global placement, and its database
proc write_global_place {} {
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
  write_db $::build_dir/5_global_place.odb
}

# Setup repair at the slow corner, legal placement, and the placed database
proc finish_placement {} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  detailed_placement
  optimize_mirroring
  global_connect
  check_placement -verbose

  report_stage_paths
  report_cell_mix

  write_db $::build_dir/6_place.odb
  write_def $::build_dir/6_place.def
}

# Joins a chain's net to a flop's scan input, and returns the net on the
# flop's scan output, made where the output has none
proc chain_flop {net inst} {
  [$inst findITerm SI] connect $net
  set output [$inst findITerm QN]
  set next   [$output getNet]
  if {$next eq "NULL"} {
    set next [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $next
  }
  return $next
}

# Clock tree of the closure settings' buffers, with leaf clusters within
# the fanout limit and no dummy loads
proc build_clock_tree {} {
  clock_tree_synthesis \
    -root_buf             $::clock_root_buffer \
    -buf_list             $::clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $::max_fanout \
    -dont_use_dummy_load \
    -repair_clock_nets
}
