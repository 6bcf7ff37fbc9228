# ============================================================================
# place.tcl : port buffers, repair and legal placement of the top
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/iseq_top/settings.tcl
set slice_timing_views [file dirname $build_dir]/iseq_slice_views/placed
source $flow_dir/iseq_top/views.tcl

read_db $build_dir/5_global_place.odb
read_sdc $::env(SDC_FILE)
apply_platform_settings

set block [ord::get_db_block]

# ============================================================================
# Buffers
# ============================================================================

# Placement's own repair strings each group scan enable, some 760 loads
# across a spine and two edge channels, into a chain of about 30 buffers
# (3 ns in shift), so its buffers go and repair_design builds trees instead.
remove_buffers

# Every input gets a buffer. An output already driven by an inverter or a
# buffer, as each bus bit is, keeps it, and only the others get one.
estimate_parasitics -placement
buffer_ports -inputs

set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net    [$bterm getNet]
  set driver [lindex [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {set iterm} else continue
  }] 0]
  set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
  if {[$cell is_buffer] || [$cell is_inverter]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_driver
  incr buffered
}
puts "Output buffers: $buffered"

# ============================================================================
# Repair
# ============================================================================

# Electrical repair
# The margins cover legalization, which otherwise leaves a few scan enable
# pins in the edge channels a few picoseconds over the slew limit.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -corner slow -fields {slew cap input_pins fanout} -digits 1 \
  -group_path_count 5
report_checks -path_delay min -corner fast -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# The top's own cells, slices, taps and endcaps aside
set cells 0
set cell_area 0.0
set flavours [dict create L 0 SL 0 R 0]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts [format "Top cells %d (%.1f um2), LVT %d, SLVT %d (%.1f%%)" $cells $cell_area \
  [dict get $flavours L] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]

write_db $build_dir/6_place.odb
write_def $build_dir/6_place.def
